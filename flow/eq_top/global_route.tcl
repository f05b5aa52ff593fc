# the trunk's layers (config.mk, TOP_CLOCK_ROUTING_LAYERS), as in the tree's hook
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(TOP_CLOCK_ROUTING_LAYERS)
source [file join [file dirname [info script]] south_align.tcl]
source [file join [file dirname [info script]] .. common hold_cells.tcl]
source $::env(ROUTER_HOLD_TCL)
