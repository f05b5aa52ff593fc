# timing ECO on the routed top, from the partitions' current views and the routed parasitics;
# the stock finish runs first, then again on the repaired database, so that the final database,
# netlist, parasitics, DEF and GDS all come from it
TOP_ECO := $(TOP_RESULTS)/6_eco.odb

# The ECO repairs hold 10 ps beyond the constraints. With no padding of ends that meet hold, the sign-off's
# extraction read the reorder memories' inputs up to 9.7 ps short of the router's, and at 3 ps an address
# pin of memory 2 missed by 0.8 ps and a register path by 2.4 ps (runs/hold_trials_1_8.rst). The routed
# SDC still holds the flow's margin on the partitions' paths (post_cts.tcl), so those keep it here.
# Setup keeps 50 ps, against the specification's clock target of +25 ps: the sign-off's extraction reads the paths from rst_n, which run
# 176 um up the vertical channel, up to 8 ps worse than the router's (+22.6 against +29.8 ps in trial b),
# and the ECO still gains on them at 40 and 50 ps (trials e and e2).
ECO_MARGINS := ECO_HOLD_MARGIN=10 ECO_SETUP_MARGIN=50
# an input port's buffer where placement's repair took it out (eco.tcl)
ECO_CELLS := ECO_INPUT_BUFFER_CELL=BUFx4_ASAP7_75t_R

$(TOP_STAMPS)/eco: $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/eco.mk \
  $(TOP_FLOW)/config.mk $(TOP_PARTITION_FILES) $(ROUTER_ECO_FILES) $(ROUTER_HOLD_FILES) FORCE
	$(call stamp,$^,$(TOP_THREADS) $(ROUTER_FLOW_VARS) $(ROUTER_ECO_VARS) $(ECO_MARGINS) $(ECO_CELLS))

# order only on the stock finish: the repair rewrites its files, which must not start the ECO again
$(TOP_ECO): $(TOP_STAMPS)/eco | $(TOP_RESULTS)/6_final.odb
	rm -f $@ $(TOP_RESULTS)/6_eco_routed.odb
	$(top_orfs) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/eco.tcl) ECO_DB=$(abspath $(TOP_RESULTS))/6_eco_routed.odb $(ROUTER_ECO_VARS) $(ECO_MARGINS) $(ECO_CELLS) \
	  RUN_LOG_NAME_STEM=6_eco > $(TOP_BUILD)/eco.log 2>&1 || { grep '^eco: ' $(TOP_BUILD)/eco.log | tail -4; exit 1; }
	grep '^eco: ' $(TOP_BUILD)/eco.log
	cp $(TOP_RESULTS)/6_eco_routed.odb $(TOP_RESULTS)/6_1_fill.odb
	$(top_orfs) do-6_report do-gds > $(TOP_BUILD)/eco_finish.log 2>&1 || { tail $(TOP_BUILD)/eco_finish.log; exit 1; }
	$(call top_def,6_final)
	mv $(TOP_RESULTS)/6_eco_routed.odb $@

finish-eq_top views-eq_top signoff-eq_top: $(TOP_ECO)
