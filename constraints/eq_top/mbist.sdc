set clk_period 1000
set clk_setup_uncertainty 37.5
set ring_clk_period 10000
set jtag_tck_period 40000
set ring_clk_with_clk 0
set chains_shifting 0
set crossings_padded 0
set resets_from_tester 0

# mbist holds the test controls like functional mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# the select bit of the mbist control register reaches clk through a two-flop synchronizer, held here at its last
# stage, whose only output is the inverting QN on this kit's flip-flops, so 0 there is select 1
set select_last_stage [get_cells {u_mbist.u_control_sync.stage2[0]*}]
set_case_analysis 0 [get_pins -of_objects $select_last_stage -filter "direction == output"]

source constraints/eq_top/eq_top.sdc
