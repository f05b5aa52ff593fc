export DESIGN_NAME     = eq_partition
export DESIGN_NICKNAME = eq_partition
export PLATFORM        = asap7

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT  := $(abspath $(FLOW_DIR)/../..)

# design
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE      = $(PROJECT)/constraints/eq_partition/layout.sdc
export PARTITION_SDC = $(SDC_FILE)

# libraries: the first threshold gives flip-flops and clock buffers
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export ADDER_MAP_FILE :=

MACROS = fakeram7_256x32 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# wires
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6

# run
export OR_SEED             = 1
export SKIP_REPORT_METRICS = 1

include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
