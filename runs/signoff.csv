name,figure,value
eq_partition,bench_frame_cycles,14859
eq_partition,cell_area_um2,9772.19
eq_partition,core_area_um2,24018.5
eq_partition,die_area_um2,24361.4
eq_partition,excepted_endpoints,752
eq_partition,exceptions,14
eq_partition,hold_slack_ns,0.010104
eq_partition,max_delays_ns,4.5
eq_partition,period_ns,1.25
eq_partition,power_mw,27.2578
eq_partition,setup_slack_ns,0.028582
eq_partition,synth_cells,51843
eq_partition,timed_endpoints,94193
eq_partition,wire_length_um,486343
eq_top,bench_frame_cycles,14859
eq_top,cell_area_um2,1682.75
eq_top,core_area_um2,109074
eq_top,die_area_um2,109223
eq_top,excepted_endpoints,5604
eq_top,exceptions,28
eq_top,hold_slack_ns,0.011715
eq_top,max_delays_ns,11.25
eq_top,period_ns,1.25
eq_top,power_mw,125.864
eq_top,setup_slack_ns,0
eq_top,synth_cells,8260
eq_top,timed_endpoints,21585
eq_top,wire_length_um,156951
