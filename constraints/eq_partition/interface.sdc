# clock: 3% of the period, and never under the specification's floor of 37.5 ps, which is
# 3.75% of the 1.0 ns period
set_clock_uncertainty -setup [expr {max(37.5, 0.03 * $period)}] [get_clocks clk]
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

# earliest arrival from the top's registers
# The top feeds each partition's clock pin from its trunk's root, so its own registers, which drive these
# inputs, are clocked 77 to 96 ps before the partition's at FF, and its shortest path from one takes
# about 45 ps. On the release 1.4 trunk, with -45 ps here, the partition alone read hold on every such
# input at least 4.65 ps worse than flat timing (bist_read of u_partition1, make boundary-hold on a
# trial build), so the earliest arrival is set 4 ps later. The scan inputs come from the chains and
# lockup latches and read no such gap.
set earliest -41

# samples and path list
set_input_delay {*}$outside -max $budget [get_ports {smp_valid smp_data[*] smp_last path_valid path_data[*] path_last}]
set_input_delay {*}$outside -min $earliest [get_ports {smp_valid smp_data[*] smp_last path_valid path_data[*] path_last}]
set_output_delay {*}$outside -max $budget [get_ports {smp_ready path_ready}]
set_output_delay {*}$outside -min 0 [get_ports {smp_ready path_ready}]

# symbols
set_input_delay {*}$outside -max $budget [get_ports sym_ready]
set_input_delay {*}$outside -min $earliest [get_ports sym_ready]
set_output_delay {*}$outside -max $budget [get_ports {sym_valid sym_data[*] sym_last}]
set_output_delay {*}$outside -min 0 [get_ports {sym_valid sym_data[*] sym_last}]

# memory test
set_input_delay {*}$outside -max $budget [get_ports {bist_enable bist_read bist_write bist_address[*] bist_pattern[*]}]
set_input_delay {*}$outside -min $earliest [get_ports {bist_enable bist_read bist_write bist_address[*] bist_pattern[*]}]
set_output_delay {*}$outside -max $budget [get_ports {bist_fail[*]}]
set_output_delay {*}$outside -min 0 [get_ports {bist_fail[*]}]

# configuration and status
set_input_delay {*}$outside -max $budget [get_ports {partition_index[*] cfg_clear}]
set_input_delay {*}$outside -min $earliest [get_ports {partition_index[*] cfg_clear}]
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
