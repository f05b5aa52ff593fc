set clk_period 1000
set clk_setup_uncertainty 37.5
set ring_clk_period 10000
set jtag_tck_period 40000
set ring_clk_with_clk 0
set chains_shifting 0
set crossings_padded 0
set resets_from_tester 0

# functional mode holds the test controls
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/eq_top/eq_top.sdc
