set period 10000
create_clock -name clk -period $period [get_ports clk]

# chains shift through the scan inputs
set_case_analysis 1 [get_ports scan_en]
# reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_mode]
# memories on the functional ports
set_case_analysis 0 [get_ports bist_enable]

source [file join [file dirname [info script]] interface.sdc]
