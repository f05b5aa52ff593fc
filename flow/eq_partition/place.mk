export PLACE_DENSITY = 0.62

# chains in placement order, then the pins
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_chains.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pins.tcl

# spare cells for metal-only changes, after the chains are stitched so that they stay out of them
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/../common/spare_cells.tcl
export SPARE_PITCH = 30
export SPARE_SHARE = 1.0
export SPARE_CLOCK = clk
