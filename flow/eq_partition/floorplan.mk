# outline on the site and row grid
# The die is 54% of the routed partition's cells and macros. Release 1.1's synthesis
# gives 6,230 um2 of cells and 3,511 um2 of memories; with 23% growth in layout that is
# about 11,200 um2, so the die is 2,180 sites by 654 rows (117.72 x 176.58 um, 1.5:1,
# 20,787 um2), and the core stands 0.54 um inside every edge.
export UTILIZATION_TARGET = 54
export DIE_AREA  = 0 0 117.72 176.58
export CORE_AREA = 0.54 0.54 117.18 176.04

# macros, taps and grid
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(FLOW_DIR)/grid.tcl

# scan flip-flops
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_flops.tcl
