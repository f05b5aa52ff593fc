set period 10000
create_clock -name clk -period $period [get_ports clk]

# scan_en stays free, so that its changes between shift and capture are timed
# reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_mode]
# memories on the functional ports
set_case_analysis 0 [get_ports bist_enable]

source [file join [file dirname [info script]] interface.sdc]
