name,figure,value
pic_part,cell_area_um2,7973.28
pic_part,core_area_um2,21829.4
pic_part,die_area_um2,22499.1
pic_part,excepted_endpoints,0
pic_part,exceptions,1
pic_part,hold_slack_ns,0.006595
pic_part,period_ns,0.8333
pic_part,power_mw,194.9
pic_part,setup_slack_ns,0.060271
pic_part,synth_cells,43755
pic_part,timed_endpoints,42874
pic_part,wire_length_um,519207
