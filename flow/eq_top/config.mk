TOP_FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME = eq_top
export DESIGN_NICKNAME = eq_top
export PLATFORM = asap7

# partition views, from the routed partition
export PARTITION_MASTER = eq_partition
PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/handoff/eq_partition
export PARTITION_LEF = $(PARTITION_VIEWS)/eq_partition.lef
export PARTITION_SLOW_LIB = $(PARTITION_VIEWS)/eq_partition_slow.lib
export PARTITION_FAST_LIB = $(PARTITION_VIEWS)/eq_partition_fast.lib
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/eq_partition.gds

# netlist and constraints
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/eq_top/flow.sdc
export TOP_SDC_FILE = $(SDC_FILE)

# libraries and corners
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PARTITION_LEF) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PARTITION_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PARTITION_FAST_LIB)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PARTITION_SLOW_LIB)

# floorplan: the outline comes from the partitions' size and these channel widths
export TOP_UTILIZATION = 52
export TOP_CHANNEL_MAX = 12
# about 287 nets cross the central channel east of the vertical one; it routed at 11.88 um and overflowed at 6.48
export TOP_CHANNEL_HORIZONTAL = 11.88
# no net runs in the vertical channel, since the south ports reach the central channel on M7 over the south row,
# so it is as wide as the two partition halos
export TOP_CHANNEL_VERTICAL = 2.2
# each memory's pins on its west edge need the strip between its halo and the partition's
export TOP_EAST_REGION = 19.6
# the south row stands one row pair above the south edge, where the south ports' M7 runs can step east or
# west to their tracks; no layer runs that way over a partition
export TOP_SOUTH_STRIP = 0.54
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
# the stock macro step puts soft blockages of its own halo around every macro, which would fill the channels
export MACRO_PLACE_HALO = 1.08 1.08
export PARTITION_HALO = 1.08
export SRAM_HALO = 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# pins
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/south_pins.tcl
# the pins of release 1.2's hand-off LEF, which integration has built on
export PIN_REFERENCE = $(abspath $(TOP_FLOW_DIR)/../common/handoff_lef_1.2/eq_top.txt)

# power grid
# The clock pins' cells stand on rows of their own at the foot of the vertical channel, with a strap of
# each supply running up the channel to the M8 straps. Rows end this far from the partitions.
export PRE_PDN_TCL = $(TOP_FLOW_DIR)/clock_pins.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/clock_pins_grid.tcl
export TOP_FOOT_CLEARANCE = 0.432
export TOP_FOOT_ROWS = 8
# the M7 corridor of the clock outputs starts this far into the foot rows, west of the pins' columns
export TOP_FOOT_CORRIDOR_OFFSET = 0.1
export TOP_CLOCK_PIN_CELLS = clk BUFx16f_ASAP7_75t_L ring_clk BUFx12_ASAP7_75t_L jtag_tck BUFx12_ASAP7_75t_L
# the first cell of these ports, on a foot row after the clock pins' cells (clock_pins.tcl), each with a free
# row above it. With rst_n's cell there, scan capture's worst setup at SS came to +19.6 ps with a BUFx6f and
# +32.8 ps with a BUFx12f (trials q3 and r1), against +0.3 ps with the cell left in the central channel
# (trial q2), all with the setup margin below. On release 1.7's RTL a BUFx12f gave +15.1 ps and a BUFx16f,
# which drives the 176 um run up the channel straight to the reset's bypass mux, +22.6 ps (trials a and b).
export TOP_FOOT_PORT_CELLS = rst_n BUFx16f_ASAP7_75t_L

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place.tcl
export SPARE_PITCH = 30
export SPARE_SHARE = 1.0
export SPARE_CLOCK = clk
export SCAN_CHAINS = 20

# clock tree
# Each clock pin drives a cell of its own at the foot of the vertical channel. clk's trunk stands at points
# that the floorplan fixes: the root on the central channel's first row above the pin, a branch to each
# half of the channel and one to the east strip, a half below each branch, and taps along the channel and
# in the strip's gaps between the memories, so that every tap stands three buffers below the root. The
# builder builds only the trees below the taps, two levels deep at every tap.
# ring_clk and jtag_tck get stock trees from the same call. With BUFx4 in the list, one build put a BUFx4
# on a long wire near ring_clk's root (132 ps), so ring_clk's registers came 74 ps after clk's mean at SS
# and the root delay that matches the two for scan shift could not work; hold repair then took 1,223
# buffers after the tree. Without BUFx4 ring_clk's mean arrival fell from 438 to 263 ps at SS.
export CTS_ARGS = -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -max_skew 30
export TOP_CLOCK_ROOT_CELL = BUFx16f_ASAP7_75t_L
export TOP_CLOCK_BRANCH_CELL = BUFx16f_ASAP7_75t_L
export TOP_CLOCK_HALF_CELL = BUFx16f_ASAP7_75t_L
export TOP_CLOCK_TAP_CELL = BUFx12_ASAP7_75t_L
export TOP_CLOCK_CHANNEL_TAPS = 8
# Stages of delay ahead of the branches clock the top's registers later, so that the partitions, fed from the
# root, would meet them. The inputs' budgets follow the top's mean arrival, though, so each stage also takes
# from rst_n and scan_in into the partitions. In trial builds the partitions' registers came 155 to 173 ps
# after the top's registers that talk to them at SS with no stage, 50 to 81 ps after with four and -25 to
# +7 ps with eight. Setup at global route was met with none, and missed by 102 ps with four and by 22 ps with
# eight, with 1,150, 1,030 and 1,806 hold buffers. With stages, a buffer of the root's size follows them
# and drives the branches; that buffer alone, with no stage, left setup 40 ps short at m_axis_sym_tvalid.
export TOP_CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L
export TOP_CLOCK_DELAY_STAGES = 0
# the layers of the global routes on which the tree's hook times its choices, those of routing
export TOP_CLOCK_ESTIMATE_LAYERS = M2-M7
# the layers of every clock net that reaches no register's or macro's clock pin: the trunk, the pads ahead of
# the taps and the tree builder's upper levels, in the global routes of the tree's hook, of the global route
# stage and of the ECO. Left to the router's choice, the trunk's root net took 26.9 um of M4 in one trial
# build and none in another, and the whole east half of the trunk came 5.7 ps apart between the two at SS.
export TOP_CLOCK_ROUTING_LAYERS = M6-M7
# Buffers of this cell ahead of a tap bring the trunk's arrival at its output to the latest tap's while
# the gap, averaged over SS and FF, is over the margin in ps. A margin of 6 ps let the buffers overshoot in
# turn in trial t1.
export TOP_CLOCK_PAD_CELL = BUFx2_ASAP7_75t_L
export TOP_CLOCK_PAD_MARGIN = 8
export TOP_CLOCK_PAD_ROUNDS = 8
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
# ring_clk's root delay, in buffers of this cell
export TOP_RING_DELAY_CELL = BUFx2_ASAP7_75t_L
# ring_clk's registers stand this far in ps, averaged over SS and FF, before clk's mean. Matched to the mean
# in trial t6, the scan shift at FF left every path from ring_clk into clk at least 40 ps of hold, while the
# 122 paths from clk into ring_clk, the snapshot registers' above all, took 196 hold cells and kept 20 to
# 40 ps with them.
export TOP_RING_LEAD = 30
export TOP_RING_DELAY_MAX = 40
# Repair keeps 8 ps of hold in hand everywhere. At 0 ps the repair after the tree left the ring
# registers' snapshot paths near the limit, the global route's estimate read them up to 44.6 ps short, and mending
# them there took 1,451 buffers. Hold buffers came to 10.0% of the top's cell area at 0 ps and 8.3% at
# 8 ps, against the specification's 10%, on the same partition views.
export HOLD_SLACK_MARGIN = 8

# one delay for the symbol port's ready after its input buffer (post_cts.tcl); with the tree stage of
# eq_top 39 repeated, a BUFx2 there left the repair 2 more cells on those paths and an HB1xp67 6, against
# 33 without
export TOP_READY_DELAY_CELL = BUFx2_ASAP7_75t_R

# Setup is repaired 35 ps beyond the constraints, for the specification's clock target of +25 ps at the
# sign-off, where the port paths of release 1.5 had ended at +5.7 to +15.0 ps with no margin. At 45 ps the
# repair took the margin for out of reach on the port paths and stopped earlier, and the ECO's setup came
# out at 6.5 and 8.9 ps (trials r2 and r3) against 26.8 ps at 35 ps (trial r1).
export SETUP_SLACK_MARGIN = 35

# Hold into and out of the partitions is repaired 10 ps beyond that. At FF, timed with the
# partitions' views, eq_top 32 read those paths up to 8.2 ps better than flat timing into a partition
# (smp_data[8] of u_partition3) and 2.5 ps better out of one (bist_fail[2]), in every mode; eq_top 19
# read 6.3 and 5.3 ps.
export TOP_PARTITION_HOLD_MARGIN = 10

# Setup into the partitions' clock pins is repaired this far beyond the constraints' uncertainty. In trial t3
# the sign-off read rst_n into u_partition0 at -0.2 ps in scan capture where the flow's own extraction
# read about +6 ps.
export TOP_PARTITION_SETUP_MARGIN = 10

# wires
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/wire_rc.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
# the global router's cell on this platform, as its route guides show
export TOP_ROUTE_CELL = 0.57
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_FILLCELL_TCL = $(TOP_FLOW_DIR)/fill.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl
export SKIP_REPORT_METRICS = 1
