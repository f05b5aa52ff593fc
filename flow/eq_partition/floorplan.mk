# outline from the synthesized area: scan flip-flops, the clock tree and
# repair added 22% to the cell area of the first layout, so 46% of the
# synthesized area leaves the routed partition at the 54% target
export UTILIZATION_TARGET = 54
export CORE_UTILIZATION  = 46
export CORE_ASPECT_RATIO = 1.5
export CORE_MARGIN       = 0.54

# macros, taps and grid
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(FLOW_DIR)/grid.tcl

# scan flip-flops
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_flops.tcl
