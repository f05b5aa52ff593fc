# clock
set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the memories have a typical view only, so their delays carry 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# drivers and loads at the top
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets against the partition's mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.6 * $period}]

# earliest arrivals from the top
# The top clocks the registers that drive these inputs about 80 ps ahead of the partition's mean
# clock arrival, and its shortest paths from them take 45 to 80 ps, so its data can arrive before
# that mean. Each minimum delay is the largest hold gap, rounded up, by which the partition alone
# at 0 read better than flat timing at the interface's pins, with the top's own hold buffers taken
# off the flat paths, because the top adds those only where the partition's views leave hold short.
# Flat timing of eq_top 25 at FF read 29.3 ps on the samples, 37.6 ps on the path list, 38.8 ps on
# the memory test and 21.4 ps on cfg_clear. The symbols and scan inputs read no gap and keep 0.

# samples
set_input_delay {*}$outside -max $budget [get_ports {smp_valid smp_data[*] smp_last}]
set_input_delay {*}$outside -min -30 [get_ports {smp_valid smp_data[*] smp_last}]
set_output_delay {*}$outside -max $budget [get_ports smp_ready]
set_output_delay {*}$outside -min 0 [get_ports smp_ready]

# path list
set_input_delay {*}$outside -max $budget [get_ports {path_valid path_data[*] path_last}]
set_input_delay {*}$outside -min -38 [get_ports {path_valid path_data[*] path_last}]
set_output_delay {*}$outside -max $budget [get_ports path_ready]
set_output_delay {*}$outside -min 0 [get_ports path_ready]

# symbols
set_input_delay {*}$outside -max $budget [get_ports sym_ready]
set_input_delay {*}$outside -min 0 [get_ports sym_ready]
set_output_delay {*}$outside -max $budget [get_ports {sym_valid sym_data[*] sym_last}]
set_output_delay {*}$outside -min 0 [get_ports {sym_valid sym_data[*] sym_last}]

# memory test
set_input_delay {*}$outside -max $budget [get_ports {bist_enable bist_read bist_write bist_address[*] bist_pattern[*]}]
set_input_delay {*}$outside -min -39 [get_ports {bist_enable bist_read bist_write bist_address[*] bist_pattern[*]}]
set_output_delay {*}$outside -max $budget [get_ports {bist_fail[*]}]
set_output_delay {*}$outside -min 0 [get_ports {bist_fail[*]}]

# configuration and status
set_input_delay {*}$outside -max $budget [get_ports {partition_index[*] cfg_clear}]
set_input_delay {*}$outside -min -22 [get_ports {partition_index[*] cfg_clear}]
set_output_delay {*}$outside -max $budget [get_ports {stat_clamps[*] stat_saturated}]
set_output_delay {*}$outside -min 0 [get_ports {stat_clamps[*] stat_saturated}]

# scan
set_input_delay {*}$outside -max $budget [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_mode scan_in[*]}]

# each chain ends on a lockup latch that opens on the falling edge, so scan_out
# is budgeted against the falling edge and keeps 40% of the period after it
set_output_delay {*}$outside -clock_fall -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -clock_fall -min 0 [get_ports {scan_out[*]}]

# reset
# rst_n is the raw core reset, asynchronous to clk: its paths are bounded to
# 40% of the period from the pin, and have no hold check
set_max_delay [expr {0.4 * $period}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
