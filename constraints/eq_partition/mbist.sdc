set period 1000
create_clock -name clk -period $period [get_ports clk]

# scan enable held low
set_case_analysis 0 [get_ports scan_en]
# reset synchronizers in use
set_case_analysis 0 [get_ports scan_mode]
# memories driven from the registered test inputs
set_case_analysis 1 [get_ports bist_enable]

source [file join [file dirname [info script]] interface.sdc]
