TOP_BUILD   := $(BUILD)/eq_top
TOP_RESULTS := $(TOP_BUILD)/results/asap7/eq_top/base
TOP_REPORTS := $(TOP_BUILD)/reports/asap7/eq_top/base
TOP_FLOW    := flow/eq_top
TOP_SDC     := $(wildcard constraints/eq_top/*.sdc)
TOP_STAMPS  := $(TOP_BUILD)/stamps
TOP_SIGNOFF ?= signoff/eq_top.toml

# the top's own units; the partitions stand in by their views
TOP_RTL ?= $(addprefix rtl/,eq_top.sv eq_sample_distributor.sv eq_path_broadcast.sv eq_reorder_buffer.sv \
  eq_sram_256x64.sv eq_ring_node.sv eq_ring_registers.sv eq_core_control.sv eq_status.sv \
  eq_mbist_controller.sv eq_tap.sv eq_sync.sv eq_reset_sync.sv eq_clock_gate.sv)

# the top runs beside the partition's flow, so it takes fewer threads
TOP_THREADS ?= 4

TOP_MEMORY := fakeram_256x64
TOP_PARTITION_VIEWS := $(PARTITION_VIEWS)
TOP_PARTITION_TYPICAL := $(TOP_BUILD)/partition_views
TOP_PARTITION_FILES := $(TOP_PARTITION_VIEWS)/eq_partition.lef $(TOP_PARTITION_VIEWS)/eq_partition_slow.lib \
  $(TOP_PARTITION_VIEWS)/eq_partition_fast.lib

TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_LEFS := $(ASAP7_LEFS)/asap7_tech_1x_201209.lef $(foreach vt,L R,$(ASAP7_LEFS)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_LEFS)/$(TOP_MEMORY).lef $(TOP_PARTITION_VIEWS)/eq_partition.lef

# the partition's own masters, for its cell and macro area
TOP_PARTITION_CONTENT_LEFS := $(foreach vt,L R SL,$(ASAP7_LEFS)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach m,$(PARTITION_MACROS),$(ASAP7_LEFS)/$(m).lef)

top_orfs = $(call orfs,eq_top) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)' \
  PARTITION_VIEWS=$(abspath $(TOP_PARTITION_VIEWS)) $(ROUTER_TOP_VARS)

TOP_SYNTH_ENV := \
  SYNTH_OUT=$(TOP_BUILD)/synth SYNTH_THREADS=$(TOP_THREADS) SYNTH_TOP=eq_top \
  SYNTH_DONT_USE='$(TOP_DONT_USE)' \
  SYNTH_LIBS='$(strip $(call slow_libs,L R))' \
  SYNTH_MACRO_LIBS='$(ASAP7_LIBS)/$(TOP_MEMORY).lib $(TOP_PARTITION_VIEWS)/eq_partition_slow.lib' \
  SYNTH_LEFS='$(TOP_LEFS)' \
  SYNTH_RTL='$(TOP_RTL)' \
  SYNTH_SDC=constraints/eq_top/flow.sdc

.PHONY: synth-eq_top floorplan-eq_top place-eq_top cts-eq_top grt-eq_top route-eq_top vt-recovery-eq_top \
  finish-eq_top views-eq_top early-eq_top picture-eq_top congestion-map-eq_top check-floorplan-eq_top report-eq_top bumps-eq_top \
  check-bumps-eq_top

# synthesis, with the partitions as macros by their slow view
$(TOP_STAMPS)/synth: $(TOP_RTL) constraints/eq_top/flow.sdc constraints/eq_top/eq_top.sdc \
  $(TOP_PARTITION_FILES) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$^,$(TOP_SYNTH_ENV))

$(TOP_BUILD)/synth/netlist.v: $(TOP_STAMPS)/synth
	env $(TOP_SYNTH_ENV) $(synthesize) > $(TOP_BUILD)/synth.log 2>&1
	tail -4 $(TOP_BUILD)/synth.log
	touch $@

$(TOP_STAMPS)/synth_odb: $(TOP_BUILD)/synth/netlist.v $(TOP_FLOW)/config.mk constraints/eq_top/flow.sdc \
  constraints/eq_top/eq_top.sdc FORCE
	$(call stamp,$^,$(TOP_DONT_USE))

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth_odb
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/synth/netlist.v $(TOP_RESULTS)/1_2_yosys.v
	echo "source $(abspath constraints/eq_top/flow.sdc)" > $(TOP_RESULTS)/1_2_yosys.sdc
	$(top_orfs) do-1_synth

synth-eq_top: $(TOP_RESULTS)/1_synth.odb

# floorplan: outline from the measured areas, then partitions, memories, taps, grid and scan flip-flops
$(TOP_STAMPS)/floorplan: $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc $(TOP_FLOW)/config.mk $(TOP_FLOW)/outline.tcl \
  $(TOP_PARTITION_VIEWS)/eq_partition.v $(TOP_FLOW)/partition_content.py $(TOP_FLOW)/macro_place.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/clock_pins.tcl $(TOP_FLOW)/clock_pins_grid.tcl $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/scan_common.tcl \
  $(TOP_FLOW)/scan_replace.tcl $(TOP_FLOW)/wire_rc.tcl $(wildcard tools/router.tcl) FORCE
	$(call stamp,$^,$(TOP_DONT_USE) $(TOP_THREADS) $(ROUTER_FLOW_VARS) $(ROUTER_TOP_VARS))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	rm -f $(TOP_BUILD)/outline.txt
	$(PYTHON) $(TOP_FLOW)/partition_content.py $(TOP_PARTITION_VIEWS)/eq_partition.v \
	  $(foreach lef,$(TOP_PARTITION_CONTENT_LEFS),--lef $(lef)) > $(TOP_BUILD)/partition_content.txt
	$(top_orfs) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/outline.tcl) OUTLINE=$(abspath $(TOP_BUILD))/outline.txt \
	  PARTITION_CONTENT=$$(cat $(TOP_BUILD)/partition_content.txt) \
	  RUN_LOG_NAME_STEM=2_0_outline > $(TOP_BUILD)/outline.log 2>&1 || { tail $(TOP_BUILD)/outline.log; exit 1; }
	grep '^outline:' $(TOP_BUILD)/outline.log
	$(top_orfs) do-floorplan DIE_AREA="$$(cat $(TOP_BUILD)/outline.txt)" CORE_AREA="$$(cat $(TOP_BUILD)/outline.txt)"
	$(call top_def,2_floorplan)

floorplan-eq_top: $(TOP_RESULTS)/2_floorplan.odb

# placement: chains stitched after the first global placement, spare cells after the second
$(TOP_STAMPS)/place: $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_FLOW)/config.mk $(TOP_FLOW)/scan_stitch.tcl \
  $(TOP_FLOW)/south_pins.tcl $(TOP_FLOW)/south_tracks.tcl $(TOP_FLOW)/south_buffers.tcl $(TOP_FLOW)/global_place.tcl \
  $(TOP_FLOW)/strap_keepout.tcl flow/common/spare_cells.tcl flow/common/clock_net.tcl flow/common/fixed_pins.tcl flow/common/handoff_lef_1.2/eq_top.txt FORCE
	$(call stamp,$^,$(TOP_THREADS))

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place
	$(top_orfs) do-place
	$(call top_def,3_place)

place-eq_top: $(TOP_RESULTS)/3_place.odb

# clock tree and timing repair
$(TOP_STAMPS)/cts: $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_FLOW)/config.mk $(TOP_FLOW)/pre_cts.tcl flow/common/clock_net.tcl \
  $(TOP_FLOW)/post_cts.tcl flow/common/hold_cells.tcl $(ROUTER_HOLD_FILES) FORCE
	$(call stamp,$^,$(TOP_THREADS))

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts
	$(top_orfs) do-cts
	$(call top_def,4_cts)

cts-eq_top: $(TOP_RESULTS)/4_cts.odb

# global route and repair
$(TOP_STAMPS)/grt: $(TOP_RESULTS)/4_cts.odb $(TOP_FLOW)/config.mk $(TOP_FLOW)/global_route.tcl $(TOP_FLOW)/south_align.tcl flow/common/hold_cells.tcl $(TOP_FLOW)/south_tracks.tcl $(ROUTER_HOLD_FILES) FORCE
	$(call stamp,$^,$(TOP_THREADS))

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt
	$(top_orfs) do-grt
	$(call top_def,5_1_grt)

grt-eq_top: $(TOP_RESULTS)/5_1_grt.odb

# detailed route and fill
$(TOP_STAMPS)/route: $(TOP_RESULTS)/5_1_grt.odb $(TOP_FLOW)/config.mk $(TOP_FLOW)/fill.tcl FORCE
	$(call stamp,$^,$(TOP_THREADS))

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route
	$(top_orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call top_def,5_route)

route-eq_top: $(TOP_RESULTS)/5_route.odb

# threshold recovery on the routed layout, from the router's own result, as at the partition
# The top keeps 35 ps, 10 ps beyond the specification's clock target of +25 ps.
TOP_VT_RECOVERY_MARGIN ?= 35
$(TOP_STAMPS)/vt_recovery $(TOP_RESULTS)/5_4_vt_recovery.odb: VT_RECOVERY_MARGIN = $(TOP_VT_RECOVERY_MARGIN)
$(TOP_STAMPS)/vt_recovery: flow/common/vt_recovery.tcl $(TOP_FLOW)/config.mk $(TOP_PARTITION_FILES) FORCE | $(TOP_RESULTS)/5_route.odb
	$(call stamp,$(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_route.sdc $^,$(VT_RECOVERY_SETTINGS) $(TOP_THREADS))

$(TOP_RESULTS)/5_4_vt_recovery.odb: $(TOP_STAMPS)/vt_recovery
	rm -f $@
	cp $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_route.odb
	$(top_orfs) run RUN_SCRIPT=$(abspath flow/common/vt_recovery.tcl) $(VT_RECOVERY_VARS) RUN_LOG_NAME_STEM=5_4_vt_recovery \
	  > $(TOP_BUILD)/vt_recovery.log 2>&1 || { rm -f $@; grep '^vt recovery: ' $(TOP_BUILD)/vt_recovery.log | tail -3; exit 1; }
	grep '^vt recovery: ' $(TOP_BUILD)/vt_recovery.log
	cp $@ $(TOP_RESULTS)/5_route.odb
	$(call top_def,5_route)

vt-recovery-eq_top: $(TOP_RESULTS)/5_4_vt_recovery.odb

# final netlist, SPEF, GDS and reports
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_4_vt_recovery.odb
	$(top_orfs) do-finish do-gds
	$(call top_def,6_final)

finish-eq_top: $(TOP_RESULTS)/6_final.odb

# a DEF of each saved database, for the sign-off, the checks and the pictures
define top_def
echo 'read_db $(abspath $(TOP_RESULTS))/$(1).odb; write_def $(abspath $(TOP_RESULTS))/$(1).def' \
  > $(TOP_BUILD)/write_def.tcl
$(router) $(TOP_BUILD)/write_def.tcl > $(TOP_BUILD)/write_def.log 2>&1
endef

# the partition's typical view, from its routed database, which the partition's own views leave out
$(TOP_PARTITION_TYPICAL)/eq_partition_typical.lib: $(TOP_PARTITION_FILES)
	mkdir -p $(TOP_PARTITION_TYPICAL)
	$(partition_orfs) run CORNERS=typical TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	  RUN_SCRIPT=$(abspath $(PARTITION_FLOW)/views.tcl) VIEW_DIR=$(abspath $(TOP_PARTITION_TYPICAL)) \
	  VIEW_SDC=$(abspath $(PARTITION_BUILD))/views_sdc/layout.sdc RUN_LOG_NAME_STEM=views_typical_for_top \
	  > $(TOP_BUILD)/partition_typical.log 2>&1

# hand-off: abstract, Liberty per corner, netlist, SPEF, DEF, GDS and the constraints by mode
TOP_VIEWS := $(BUILD)/handoff/eq_top

views-eq_top: $(TOP_RESULTS)/6_final.odb $(TOP_FLOW)/views.tcl $(TOP_PARTITION_TYPICAL)/eq_partition_typical.lib
	rm -rf $(TOP_VIEWS) $(TOP_BUILD)/views_sdc
	mkdir -p $(TOP_VIEWS)/sdc $(TOP_BUILD)/views_sdc
	cp $(TOP_SDC) $(TOP_VIEWS)/sdc/
	sed '/set_driving_cell/d' constraints/eq_top/eq_top.sdc > $(TOP_BUILD)/views_sdc/eq_top.sdc
	sed 's|constraints/eq_top/eq_top.sdc|$(abspath $(TOP_BUILD))/views_sdc/eq_top.sdc|' constraints/eq_top/func.sdc \
	  > $(TOP_BUILD)/views_sdc/func.sdc
	for corner in slow fast; do \
	  $(top_orfs) run CORNERS=$$corner RUN_SCRIPT=$(abspath $(TOP_FLOW)/views.tcl) \
	    VIEW_DIR=$(abspath $(TOP_VIEWS)) VIEW_SDC=$(abspath $(TOP_BUILD))/views_sdc/func.sdc \
	    RUN_LOG_NAME_STEM=views_$$corner > $(TOP_BUILD)/views_$$corner.log 2>&1 || exit 1; \
	done
	cp $(TOP_RESULTS)/6_final.v $(TOP_VIEWS)/eq_top.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_VIEWS)/eq_top.spef
	cp $(TOP_RESULTS)/6_final.gds $(TOP_VIEWS)/eq_top.gds
	cp $(TOP_RESULTS)/6_final.def $(TOP_VIEWS)/eq_top.def

# constraints and taps before routing
early-eq_top: $(TOP_RESULTS)/3_place.odb $(TOP_PARTITION_TYPICAL)/eq_partition_typical.lib
	signoff run -j $(TOP_THREADS) $(TOP_SIGNOFF) --early $(TOP_RESULTS)/3_place.def \
	  --out $(BUILD)/signoff-early/eq_top

# floorplan, pins and chains of the placed top
check-floorplan-eq_top: $(TOP_RESULTS)/3_place.odb
	$(PYTHON_EXE) flow/common/check_floorplan.py --level top --config $(TOP_FLOW)/config.mk \
	  $(foreach lef,$(filter-out %tech_1x_201209.lef,$(TOP_LEFS)) $(TOP_PARTITION_CONTENT_LEFS),--lef $(lef)) \
	  --partition-def $(TOP_PARTITION_VIEWS)/eq_partition.def \
	  --chains $(TOP_REPORTS)/scan_chains.txt --partition-chain-length $$(awk '$$1 == 0' $(PARTITION_BUILD)/reports/asap7/eq_partition/base/scan_chains.txt | wc -l) \
	  $(TOP_RESULTS)/3_place.def

# bump feed points of the supply nets, for the sign-off's power sources; the sign-off reads the committed
# copy, which must equal the one that the current floorplan gives
bumps-eq_top: $(TOP_RESULTS)/2_floorplan.odb
	$(PYTHON_EXE) $(TOP_FLOW)/bump_sources.py $(TOP_RESULTS)/2_floorplan.def > $(TOP_BUILD)/bump_sources.toml

check-bumps-eq_top: bumps-eq_top
	@cmp -s $(TOP_BUILD)/bump_sources.toml signoff/eq_top_bumps.toml || \
	  { echo "bumps: signoff/eq_top_bumps.toml is not the floorplan's; copy $(TOP_BUILD)/bump_sources.toml over it"; exit 1; }
	@echo "bumps: signoff/eq_top_bumps.toml matches the floorplan"

# picture of the layout
picture-eq_top:
	mkdir -p runs
	env QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $(TOP_RESULTS))/$(or $(STAGE),6_final).def \
	  LAYOUT_LEFS='$(TOP_LEFS)' PICTURE=$(abspath runs)/eq_top_$(or $(STAGE),6_final).png \
	  $(OPENROAD) -no_splash -exit $(PARTITION_FLOW)/picture.tcl

# the global router's use and capacity by layer in the columns around x = X um, over the rows from Y0 to Y1 um,
# and every cell over capacity, from a saved stage
congestion-map-eq_top:
	env MAP_DB=$(abspath $(TOP_RESULTS))/$(or $(STAGE),5_1_grt).odb MAP_X=$(X) MAP_Y0=$(Y0) MAP_Y1=$(Y1) \
	  MAP_COLUMNS=$(or $(COLUMNS),3) $(router) $(TOP_FLOW)/congestion_map.tcl

# timing, thresholds and hold buffers of a saved stage
report-eq_top:
	$(top_orfs) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/report.tcl) \
	  REPORT_STAGE=$(or $(STAGE),3_place) RUN_LOG_NAME_STEM=report_$(or $(STAGE),3_place) \
	  > $(TOP_BUILD)/report_$(or $(STAGE),3_place).log 2>&1
include $(TOP_FLOW)/eco.mk
