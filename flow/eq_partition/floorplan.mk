# outline on the site and row grid
# The specification's die goal of 24,440 um2 is 54% of about 13,200 um2 of
# cells and macros. The die is 2,360 sites by 708 rows (127.44 x 191.16 um,
# 1.5:1, 24,361 um2), and the core stands 0.54 um inside every edge.
export UTILIZATION_TARGET = 54
export DIE_AREA  = 0 0 127.44 191.16
export CORE_AREA = 0.54 0.54 126.90 190.62

# macros, taps and grid
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(FLOW_DIR)/grid.tcl

# scan flip-flops
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_flops.tcl
