name,figure,value
pic_part,cell_area_um2,7973.28
pic_part,core_area_um2,21829.4
pic_part,die_area_um2,22499.1
pic_part,excepted_endpoints,0
pic_part,exceptions,1
pic_part,hold_slack_ns,0.006595
pic_part,period_ns,0.8333
pic_part,power_mw,164.9
pic_part,setup_slack_ns,0.060271
pic_part,synth_cells,43755
pic_part,timed_endpoints,42874
pic_part,wire_length_um,519207
pic_top,bench_droop_latency_cycles,4
pic_top,bench_entries_per_cycle,8
pic_top,cell_area_um2,16017
pic_top,core_area_um2,45114.6
pic_top,die_area_um2,155280
pic_top,excepted_endpoints,696
pic_top,exceptions,9
pic_top,hold_slack_ns,0.00977
pic_top,max_delays_ns,8.3333
pic_top,period_ns,0.8333
pic_top,power_mw,764.687
pic_top,setup_slack_ns,0.01485
pic_top,synth_cells,56752
pic_top,timed_endpoints,105092
pic_top,wire_length_um,1.30459e+06
