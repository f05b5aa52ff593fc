set period 1000
create_clock -name clk -period $period [get_ports clk]

# the layout times every mode at once, with the test inputs free, so that
# shift paths get hold repair and the test enables get buffer trees
source [file join [file dirname [info script]] interface.sdc]

# scan_en moves only in shift, where the sign-off times it at 10 ns, and is held low in capture, so
# the layout gives its tree the whole core period rather than the functional inputs' budget
set_input_delay {*}$outside -max 0 [get_ports scan_en]
