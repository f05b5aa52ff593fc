set period 1000
create_clock -name clk -period $period [get_ports clk]

# the layout times every mode at once, with the test inputs free, so that
# shift paths get hold repair and the test enables get buffer trees
source [file join [file dirname [info script]] interface.sdc]
