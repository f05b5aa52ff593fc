name,figure,value
eq_partition,bench_frame_cycles,14859
eq_partition,cell_area_um2,7482.51
eq_partition,core_area_um2,20470.3
eq_partition,die_area_um2,20787
eq_partition,excepted_endpoints,752
eq_partition,exceptions,13
eq_partition,frame_energy_nj,293.16
eq_partition,hold_slack_ns,0.006467
eq_partition,max_delays_ns,4.4
eq_partition,period_ns,1
eq_partition,power_mw,19.7295
eq_partition,setup_slack_ns,0.013238
eq_partition,synth_cells,41209
eq_partition,timed_endpoints,72557
eq_partition,wire_length_um,442523
eq_top,bench_frame_cycles,14859
eq_top,cell_area_um2,1611.1
eq_top,core_area_um2,93908.7
eq_top,die_area_um2,94047.6
eq_top,excepted_endpoints,5604
eq_top,exceptions,27
eq_top,frame_energy_nj,1313.09
eq_top,hold_slack_ns,0.004848
eq_top,max_delays_ns,11
eq_top,period_ns,1
eq_top,power_mw,88.3703
eq_top,setup_slack_ns,0
eq_top,synth_cells,8322
eq_top,timed_endpoints,24116
eq_top,wire_length_um,166400
