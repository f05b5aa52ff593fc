set period 1000
create_clock -name clk -period $period [get_ports clk]

# functional paths captured at speed
set_case_analysis 0 [get_ports scan_en]
# reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_mode]
# memories on the functional ports
set_case_analysis 0 [get_ports bist_enable]

source [file join [file dirname [info script]] interface.sdc]
