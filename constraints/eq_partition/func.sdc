set period 1000
create_clock -name clk -period $period [get_ports clk]

# functional traffic, test logic idle
set_case_analysis 0 [get_ports scan_en]
# reset synchronizers in use
set_case_analysis 0 [get_ports scan_mode]
# memories on the functional ports
set_case_analysis 0 [get_ports bist_enable]

source [file join [file dirname [info script]] interface.sdc]
