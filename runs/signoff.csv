name,figure,value
pic_part,cell_area_um2,7939.25
pic_part,core_area_um2,12510.3
pic_part,die_area_um2,21324.4
pic_part,excepted_endpoints,0
pic_part,exceptions,1
pic_part,hold_slack_ns,0.008273
pic_part,period_ns,0.8333
pic_part,power_mw,193.97
pic_part,setup_slack_ns,0.068213
pic_part,synth_cells,43659
pic_part,timed_endpoints,42874
pic_part,wire_length_um,488459
