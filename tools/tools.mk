THREADS ?= 6

# synthesis
SYNTHESIS := gatesyn
synthesize = $(SYNTHESIS) tools/synth.tcl

# place and route: the stock flow runs on the router, which takes OpenROAD's commands,
# with the router's own settings ahead of the floorplan
ROUTER := /usr/local/bin/laypnr
ROUTER_FLOW_VARS := OPENROAD_EXE=$(ROUTER) PRE_FLOORPLAN_TCL=$(abspath tools/router.tcl)
router = $(ROUTER) -no_splash -exit
# the top's settings of the router's floorplan hook (router.tcl), and its hold repairs (hold_repair.tcl)
ROUTER_HOLD_FILES := tools/hold_repair.tcl
ROUTER_TOP_VARS := ROUTER_CLOSE_REACHABLE=1 ROUTER_HOLD_TCL=$(abspath tools/hold_repair.tcl)

# simulation
SIMULATOR := poppy
simulate = $(SIMULATOR) sim

# equivalence
EQUIVALENCE := eqcheck
check_equivalence = $(EQUIVALENCE) --config

# flat timing across the levels: the router's timer joins each net's parasitics at the partitions'
# pins, where OpenSTA keeps only the top's side of a net that crosses them
FLAT_TIMER := $(ROUTER)

# the router's own checks at the end of the top's timing ECO
ROUTER_ECO_VARS := ROUTE_CHECK_TCL=$(abspath tools/route_check.tcl)
ROUTER_ECO_FILES := tools/route_check.tcl

# a second reading of flat timing, with gates' inputs that carry one signal timed one by one as
# OpenSTA times them (separate_inputs.tcl)
FLAT_TIMER_HOOK_separate := $(abspath tools/separate_inputs.tcl)
