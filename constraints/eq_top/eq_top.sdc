source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# jtag_tck
create_clock -name jtag_tck -period $jtag_tck_period [get_ports jtag_tck]
set_clock_uncertainty -setup 1200 [get_clocks jtag_tck]
set_clock_uncertainty -hold 10 [get_clocks jtag_tck]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the reorder buffer memories have a typical view only, so they carry twice the cells' derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# samples in
set clk_outside [at_mean_arrival clk]
set sample_inputs [get_ports {s_axis_smp_tdata[*] s_axis_smp_tvalid s_axis_smp_tlast}]
set_input_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] $sample_inputs
set_input_delay {*}$clk_outside -min 0 $sample_inputs
set_output_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] [get_ports s_axis_smp_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports s_axis_smp_tready]

# path list in
set path_inputs [get_ports {s_axis_path_tdata[*] s_axis_path_tvalid s_axis_path_tlast}]
set_input_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $path_inputs
set_input_delay {*}$clk_outside -min 0 $path_inputs
set_output_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] [get_ports s_axis_path_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports s_axis_path_tready]

# symbols out
set symbol_outputs [get_ports {m_axis_sym_tdata[*] m_axis_sym_tvalid m_axis_sym_tlast}]
set_output_delay {*}$clk_outside -max [expr {0.65 * $clk_period}] $symbol_outputs
set_output_delay {*}$clk_outside -min 0 $symbol_outputs
set_input_delay {*}$clk_outside -max [expr {0.65 * $clk_period}] [get_ports m_axis_sym_tready]
set_input_delay {*}$clk_outside -min 0 [get_ports m_axis_sym_tready]

# scan
set_input_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_in[*]}]
# each chain ends in a lockup latch of its partition, which passes the bit on at the falling edge, so the
# tester strobes scan_out against that edge
set_output_delay {*}$clk_outside -clock_fall -max [expr {0.50 * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -clock_fall -min 0 [get_ports {scan_out[*]}]
if {!$chains_shifting} {
  # the tester reads scan_out only while the chains shift, so outside shift its setup carries no data
  set_false_path -setup -to [get_ports {scan_out[*]}]
  # scan_en is held at 0 outside shift, so no flip-flop takes its scan input; the paths into ring_clk
  # flip-flops still cross clocks and keep a bound, one ring_clk period, and their hold check
  set_max_delay -from [get_ports {scan_in[*]}] $ring_clk_period
}
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$clk_outside -max [expr {0.20 * $clk_period}] $test_controls
set_input_delay {*}$clk_outside -min 0 $test_controls

# register ring
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring_outside -max [expr {0.45 * $ring_clk_period}] $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max [expr {0.45 * $ring_clk_period}] $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# tap
set tap_outside [at_mean_arrival jtag_tck]
set tap_inputs [get_ports {jtag_tms jtag_tdi}]
set tap_outputs [get_ports {jtag_tdo jtag_tdo_en}]
set_input_delay {*}$tap_outside -max [expr {0.50 * $jtag_tck_period}] $tap_inputs
set_input_delay {*}$tap_outside -min 0 $tap_inputs
set_output_delay {*}$tap_outside -max [expr {0.50 * $jtag_tck_period}] $tap_outputs
set_output_delay {*}$tap_outside -min 0 $tap_outputs

# resets
if {$resets_from_tester} {
  set_input_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] [get_ports rst_n]
  set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
  set_input_delay {*}$ring_outside -max [expr {0.50 * $ring_clk_period}] [get_ports ring_rst_n]
  set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]
  # a reset forces these outputs low at once, without a clock edge, and the tester never strobes them in the
  # cycle in which it moves a reset
  set_false_path -setup -from [get_ports rst_n] -to [get_ports {s_axis_smp_tready s_axis_path_tready m_axis_sym_tvalid}]
  # ring_out_valid follows ring_rst_n in the same way
  set_false_path -setup -from [get_ports ring_rst_n] -to [get_ports ring_out_valid]
} else {
  # rst_n is asserted at any time and released through the top's reset synchronizer
  set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [all_registers -async_pins] $clk_period
  # no hold relation to clk exists for an asynchronous reset
  set_false_path -hold -from [get_ports rst_n]
  # each partition takes rst_n raw into its own reset synchronizer, so the bound ends at its pin
  set_max_delay -ignore_clock_latency -to [get_pins {u_partition*/rst_n}] $clk_period
  # ring_rst_n is asserted at any time and released through the ring's reset synchronizer
  set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_clk_period
  # no hold relation to ring_clk exists for an asynchronous reset
  set_false_path -hold -from [get_ports ring_rst_n]
}
# jtag_trst_n clears the tap at any time, also with jtag_tck stopped
set_max_delay -ignore_clock_latency -from [get_ports jtag_trst_n] [expr {0.25 * $jtag_tck_period}]
# no hold relation to jtag_tck exists for an asynchronous reset
set_false_path -hold -from [get_ports jtag_trst_n]

# crossings
if {!$ring_clk_with_clk} {
  # ring requests and acknowledges pass two-flop synchronizers, and their data stand still while the handshake runs
  set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $clk_period
  # core acknowledges and snapshot data return to the ring under the same handshake
  set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $clk_period
  if {!$crossings_padded} {
    # the ring and core clocks are asynchronous, so no hold relation exists
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
    # the core and ring clocks are asynchronous, so no hold relation exists
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
  }
}
# the mbist select and start bits pass two-flop synchronizers into clk
set_max_delay -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk] $clk_period
# the test clock and clk are asynchronous, so no hold relation exists
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk]
# capture-dr loads the mbist status, which stands still once done is set
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks jtag_tck] $clk_period
# clk and the test clock are asynchronous, so no hold relation exists
set_false_path -hold -from [get_clocks clk] -to [get_clocks jtag_tck]
