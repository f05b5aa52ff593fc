set clk_period 10000
set clk_setup_uncertainty 300
set jtag_tck_period 40000
set chains_shifting 1
set crossings_padded 0
set resets_from_tester 1

# the tester drives clk and ring_clk with one waveform while the chains shift, so the two are timed as one domain
set ring_clk_period 10000
set ring_clk_with_clk 1

# scan_mode is held for the whole test; scan_en stays free, so that its changes between shift
# and capture are timed against the shift waveform
set_case_analysis 1 [get_ports scan_mode]

source constraints/eq_top/eq_top.sdc
