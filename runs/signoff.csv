name,figure,value
eq_partition,bench_frame_cycles,14859
eq_partition,cell_area_um2,7590.93
eq_partition,core_area_um2,20470.3
eq_partition,die_area_um2,20787
eq_partition,excepted_endpoints,752
eq_partition,exceptions,14
eq_partition,hold_slack_ns,0.006453
eq_partition,max_delays_ns,4.5
eq_partition,period_ns,1.25
eq_partition,power_mw,17.8661
eq_partition,setup_slack_ns,0.034972
eq_partition,synth_cells,42215
eq_partition,timed_endpoints,66209
eq_partition,wire_length_um,462005
eq_top,bench_frame_cycles,14859
eq_top,cell_area_um2,1604.73
eq_top,core_area_um2,93908.7
eq_top,die_area_um2,94047.6
eq_top,excepted_endpoints,5604
eq_top,exceptions,28
eq_top,hold_slack_ns,0.009584
eq_top,max_delays_ns,11.25
eq_top,period_ns,1.25
eq_top,power_mw,79.7754
eq_top,setup_slack_ns,0
eq_top,synth_cells,8251
eq_top,timed_endpoints,21601
eq_top,wire_length_um,155071
