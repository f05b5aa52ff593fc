THREADS ?= 6

# synthesis
SYNTHESIS := gatesyn
synthesize = $(SYNTHESIS) tools/synth.tcl

# place and route: the stock flow runs on the router, which takes OpenROAD's commands,
# with the router's own settings ahead of the floorplan
ROUTER := /usr/local/bin/laypnr
ROUTER_FLOW_VARS := OPENROAD_EXE=$(ROUTER) PRE_FLOORPLAN_TCL=$(abspath tools/router.tcl)
router = $(ROUTER) -no_splash -exit

# simulation
SIMULATOR := poppy
simulate = $(SIMULATOR) sim

# equivalence
EQUIVALENCE := eqcheck
check_equivalence = $(EQUIVALENCE) --config
