export PLACE_DENSITY = 0.62

# chains in placement order, then the pins
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_chains.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pins.tcl

# the pins of release 1.2's hand-off LEF, which integration has built on
export PIN_REFERENCE = $(abspath $(FLOW_DIR)/../common/handoff_lef_1.2/eq_partition.txt)

# spare cells for metal-only changes, after the chains are stitched so that they stay out of them
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/../common/spare_cells.tcl
export SPARE_PITCH = 30
export SPARE_SHARE = 1.0
export SPARE_CLOCK = clk
