# the kit's files of one corner (SS, FF) for the given thresholds
kit_libs = $(foreach vt,$(1), \
  $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)VT_$(2)_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)VT_$(2)_nldm_220122.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)VT_$(2)_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)VT_$(2)_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)VT_$(2)_nldm_220123.lib)

# threshold recovery after the detailed route, at both levels
# The TT libraries join as a third corner, since TT is the sign-off's power corner. Each level writes its
# cells by threshold, worst slack and leakage, before and after, to vt_recovery.txt among its reports.
# The margin is 1% of the 1.0 ns period. Recovery leaves many paths near it, and the sign-off's own
# extraction read a routed path 1.0 ps worse than the router's (eq_top 31).
VT_RECOVERY_MARGIN ?= 10
VT_RECOVERY_STEPS ?= SL:L L:R
# setup ends below this slack at SS, before and after, go to vt_recovery_endpoints.txt
VT_RECOVERY_NEAR ?= 25
VT_RECOVERY_SETTINGS = $(VT_RECOVERY_MARGIN) $(VT_RECOVERY_STEPS) $(VT_RECOVERY_NEAR)
VT_RECOVERY_VARS = VT_RECOVERY_MARGIN=$(VT_RECOVERY_MARGIN) VT_RECOVERY_STEPS='$(VT_RECOVERY_STEPS)' VT_RECOVERY_NEAR=$(VT_RECOVERY_NEAR) \
  CORNERS='slow fast typical' TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

.PHONY: flat-timing targets clock-insertion clock-table clock-compare pin-table power-table power-breakdown spare-table

# flat timing of both levels, one session for each mode and corner
# a sign-off run leaves OUT/layout/final.v and OUT/parasitics/CORNER.spef, where CORNER stands for the corner's name
FLAT := $(BUILD)/flat
FLAT_MODES ?= func scan_shift scan_capture mbist
FLAT_CORNERS ?= SS FF
FLAT_SDC_DIR ?= constraints/eq_top
FLAT_TOP_NETLIST ?= $(BUILD)/signoff/eq_top/layout/final.v
FLAT_PARTITION_NETLIST ?= $(BUILD)/signoff/eq_partition/layout/final.v
FLAT_TOP_SPEF ?= $(BUILD)/signoff/eq_top/parasitics/CORNER.spef
FLAT_PARTITION_SPEF ?= $(BUILD)/signoff/eq_partition/parasitics/CORNER.spef
FLAT_JOBS ?= 2
FLAT_THREADS ?= 3
FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)@$(corner)))
flat_mode = $(word 1,$(subst @, ,$*))
flat_corner = $(word 2,$(subst @, ,$*))

flat_env = env FLAT_TOP=eq_top FLAT_PARTITION=eq_partition \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
  FLAT_MEMORY_LIBS='$(foreach m,$(PARTITION_MACROS) $(TOP_MEMORY),$(ASAP7_LIBS)/$(m).lib)'

flat-timing:
	@$(MAKE) --no-print-directory -k -j $(FLAT_JOBS) $(addprefix flat-timing-,$(FLAT_RUNS)); status=$$?; \
	  cat $(foreach run,$(FLAT_RUNS),$(FLAT)/$(subst @,/,$(run))/summary.txt) 2> /dev/null; exit $$status

flat-timing-%:
	@rm -rf $(FLAT)/$(flat_mode)/$(flat_corner) && mkdir -p $(FLAT)/$(flat_mode)/$(flat_corner)
	@$(flat_env) FLAT_MODE=$(flat_mode) FLAT_CORNER=$(flat_corner) FLAT_LIBS='$(strip $(call kit_libs,L R SL,$(flat_corner)))' \
	  FLAT_SDC=$(FLAT_SDC_DIR)/$(flat_mode).sdc FLAT_OUT=$(FLAT)/$(flat_mode)/$(flat_corner) FLAT_TIMER_HOOK=$(FLAT_TIMER_HOOK_separate) \
	  $(FLAT_TIMER) -no_splash -threads $(FLAT_THREADS) -exit flow/common/flat_timing.tcl > $(FLAT)/$(flat_mode)/$(flat_corner).log 2>&1 \
	  || { grep '^flat timing: ' $(FLAT)/$(flat_mode)/$(flat_corner).log | tail -1; exit 1; }

# clock arrival at the top's registers, the partitions' and those on port paths, and at each memory
# beside its launching and capturing registers, flat, in every mode and corner; with the clock ports' load
# and edge, the trunk's buffers and taps, the port registers of each stream interface, of rst_n and of scan_in,
# and the hold cells after m_axis_sym_tready, and all of it in $(CLOCKS)/arrivals.json for make clock-compare
CLOCKS := $(BUILD)/clocks
CLOCK_TABLE ?= runs/clock_insertion.txt
CLOCK_INCLUDE ?= doc/integration_clocks.inc
CLOCK_GROUPS ?= clk:top,partitions,ports ring_clk:top,ports jtag_tck:top,ports
CLOCK_MEMORIES ?= partitions:16 top:4
CLOCK_MEMORY_MODE ?= func

clock-insertion:
	@$(MAKE) --no-print-directory -k -j $(FLAT_JOBS) $(addprefix clock-insertion-,$(FLAT_RUNS))
	@$(MAKE) --no-print-directory clock-table

clock-insertion-%:
	@rm -rf $(CLOCKS)/$(flat_mode)/$(flat_corner) && mkdir -p $(CLOCKS)/$(flat_mode)/$(flat_corner)
	@$(flat_env) FLAT_MODE=$(flat_mode) FLAT_CORNER=$(flat_corner) FLAT_LIBS='$(strip $(call kit_libs,L R SL,$(flat_corner)))' \
	  FLAT_SDC=$(FLAT_SDC_DIR)/$(flat_mode).sdc FLAT_OUT=$(CLOCKS)/$(flat_mode)/$(flat_corner) \
	  $(FLAT_TIMER) -no_splash -threads $(FLAT_THREADS) -exit flow/common/clock_insertion.tcl > $(CLOCKS)/$(flat_mode)/$(flat_corner).log 2>&1 \
	  || { grep '^clock insertion: ' $(CLOCKS)/$(flat_mode)/$(flat_corner).log | tail -1; exit 1; }

clock-table:
	$(PYTHON) flow/common/clock_table.py --measurements $(CLOCKS) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --expect $(CLOCK_GROUPS) --memories $(CLOCK_MEMORIES) --memory-mode $(CLOCK_MEMORY_MODE) \
	  --run '$(LAYOUT_RUN)' --target clock-insertion --table $(CLOCK_TABLE) --include $(CLOCK_INCLUDE) --arrivals $(CLOCKS)/arrivals.json

# two builds' clock arrivals at the trunk's taps and at the memories, matched by name, and the clock targets
# of each; CLOCK_A and CLOCK_B name build folders, or their clocks folders, after make clock-insertion
CLOCK_A ?= $(BUILD)
CLOCK_B ?=

clock-compare:
	@test -n '$(CLOCK_A)' && test -n '$(CLOCK_B)' || { echo "clock compare: give CLOCK_A=DIR CLOCK_B=DIR"; exit 1; }
	$(PYTHON) flow/common/clock_compare.py $(CLOCK_A) $(CLOCK_B)

# ports of the top from its final DEF, for the integration notes
PIN_TABLE_DEF ?= $(BUILD)/signoff/eq_top/layout/final.def
PIN_INCLUDE ?= doc/integration_pins.inc

pin-table:
	$(PYTHON) flow/common/pin_table.py $(PIN_TABLE_DEF) --run '$(LAYOUT_RUN)' --target pin-table --output $(PIN_INCLUDE)

# workload power and static drop of both levels from the sign-off reports, for the integration notes
POWER_REPORTS ?= $(BUILD)/signoff/eq_partition/report.json $(BUILD)/signoff/eq_top/report.json
POWER_INCLUDE ?= doc/integration_power.inc

power-table:
	$(PYTHON) flow/common/power_table.py $(POWER_REPORTS) --run '$(LAYOUT_RUN)' --target power-table --output $(POWER_INCLUDE)

# workload power of both levels by unit, memory and class, and their register banks, from the sign-off reports;
# POWER_SIGNOFF can name another run's sign-off folder, with POWER_RUN its label
POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_RUN ?= $(LAYOUT_RUN)
POWER_BREAKDOWN ?= runs/power_$(word 1,$(POWER_RUN))_$(word 2,$(POWER_RUN)).txt
POWER_CORNER ?= TT
POWER_SLEWS := $(BUILD)/power
POWER_LEVELS := eq_partition eq_top
POWER_BLOCK_LIBERTY_eq_top ?= $(TOP_PARTITION_TYPICAL)/eq_partition_typical.lib

# the clock pins' slews at the power corner, timed on the sign-off's layout and extraction
.PHONY: $(addprefix power-slews-,$(POWER_LEVELS))

$(addprefix power-slews-,$(POWER_LEVELS)): power-slews-%:
	@mkdir -p $(POWER_SLEWS)
	@env CLOCK_SLEW_LIBS='$(strip $(call kit_libs,L R SL,$(POWER_CORNER)) $(foreach m,$(PARTITION_MACROS) $(TOP_MEMORY),$(ASAP7_LIBS)/$(m).lib) $(POWER_BLOCK_LIBERTY_$*))' \
	  CLOCK_SLEW_ODB=$(POWER_SIGNOFF)/$*/layout/final.odb CLOCK_SLEW_SPEF=$(POWER_SIGNOFF)/$*/parasitics/$(POWER_CORNER).spef \
	  CLOCK_SLEW_SDC=$(POWER_SIGNOFF)/$*/power/ports.sdc CLOCK_SLEW_OUT=$(POWER_SLEWS)/$*_clock_slews.tsv \
	  $(OPENROAD) -no_splash -threads 1 -exit flow/common/clock_slews.tcl > $(POWER_SLEWS)/$*_clock_slews.log 2>&1 \
	  || { rm -f $(POWER_SLEWS)/$*_clock_slews.tsv $(POWER_SLEWS)/$*_clock_slews.tsv.new; grep '^clock slews: ' $(POWER_SLEWS)/$*_clock_slews.log | tail -1; \
	       grep -m1 '^Error' $(POWER_SLEWS)/$*_clock_slews.log; exit 1; }
	@grep '^clock slews: ' $(POWER_SLEWS)/$*_clock_slews.log | tail -1

power-breakdown: $(addprefix power-slews-,$(POWER_LEVELS))
	@test -n '$(POWER_RUN)' || { echo "power breakdown: no run label, in POWER_RUN or $(BUILD)/run"; exit 1; }
	$(PYTHON) flow/common/power_breakdown.py \
	  --level eq_partition $(POWER_SIGNOFF)/eq_partition signoff/eq_partition.limits.toml \
	  --level eq_top $(POWER_SIGNOFF)/eq_top signoff/eq_top.limits.toml \
	  $(foreach level,$(POWER_LEVELS),--clock-slews $(level) $(POWER_SLEWS)/$(level)_clock_slews.tsv) \
	  --liberty $(call kit_libs,L R SL,$(POWER_CORNER)) \
	  --macro-liberty $(foreach m,$(PARTITION_MACROS) $(TOP_MEMORY),$(ASAP7_LIBS)/$(m).lib) \
	  --run '$(POWER_RUN)' --target power-breakdown --output $(POWER_BREAKDOWN)

# outline and pins of both levels' hand-off LEFs, listed and compared with release 1.2's listings
LEF_HANDOFF ?= $(HANDOFF)
LEF_LISTINGS ?= $(BUILD)/lef
LEF_REFERENCE ?= flow/common/handoff_lef_1.2
LEF_RUN ?= $(if $(LAYOUT_RUN),$(LAYOUT_RUN),the current build)

.PHONY: lef-listings compare-lef

lef-listings:
	@mkdir -p $(LEF_LISTINGS)
	@for level in $(LEVELS); do \
	  $(PYTHON) flow/common/lef_pins.py $(LEF_HANDOFF)/$$level/$$level.lef --output $(LEF_LISTINGS)/$$level.txt \
	    --header "generated by make lef-listings LEF_HANDOFF=$(LEF_HANDOFF) LEF_LISTINGS=$(LEF_LISTINGS) from $$level.lef of $(LEF_RUN); do not edit" || exit 1; \
	done

compare-lef: lef-listings
	@status=0; for level in $(LEVELS); do \
	  $(PYTHON) flow/common/lef_pins.py --compare $(LEF_REFERENCE)/$$level.txt $(LEF_LISTINGS)/$$level.txt || status=1; \
	done; exit $$status

# spare cells of both levels from their final DEFs, for the integration notes
SPARE_PARTITION_DEF ?= $(BUILD)/signoff/eq_partition/layout/final.def
SPARE_TOP_DEF ?= $(BUILD)/signoff/eq_top/layout/final.def
SPARE_INCLUDE ?= doc/integration_spares.inc

spare-table:
	$(PYTHON) flow/common/spare_table.py --partition-def $(SPARE_PARTITION_DEF) --top-def $(SPARE_TOP_DEF) \
	  $(foreach vt,L R SL,--partition-lef $(ASAP7_LEFS)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach m,$(PARTITION_MACROS),--partition-lef $(ASAP7_LEFS)/$(m).lef) \
	  $(foreach lef,$(filter-out %tech_1x_201209.lef,$(TOP_LEFS)),--top-lef $(lef)) \
	  --run '$(LAYOUT_RUN)' --output $(SPARE_INCLUDE)

# the specification's layout and clock targets of both levels, the clock targets from make clock-insertion's
# arrivals.json, the top's setup from its sign-off reports and the flat setup from make flat-timing
TARGETS_PARTITION_DEF ?= $(BUILD)/signoff/eq_partition/layout/final.def
TARGETS_TOP_DEF ?= $(BUILD)/signoff/eq_top/layout/final.def
TARGETS_PARTITION_CHAINS ?= $(PARTITION_BUILD)/reports/asap7/eq_partition/base/scan_chains.txt
TARGETS_TOP_CHAINS ?= $(TOP_CHAIN_REPORT)
TARGETS_CLOCKS ?= $(CLOCKS)/arrivals.json
TARGETS_TOP_SIGNOFF ?= $(BUILD)/signoff/eq_top
TARGETS_PARTITION_REPORT ?= $(BUILD)/signoff/eq_partition/report.json
TARGETS_FLAT ?= $(FLAT)
# release targets left open, each with its reason
TARGETS_OPEN ?= flow/common/open_targets.txt

targets:
	$(PYTHON) flow/common/targets.py --partition-def $(TARGETS_PARTITION_DEF) --top-def $(TARGETS_TOP_DEF) \
	  $(foreach vt,L R SL,--partition-lef $(ASAP7_LEFS)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach m,$(PARTITION_MACROS),--partition-lef $(ASAP7_LEFS)/$(m).lef) \
	  $(foreach lef,$(filter-out %tech_1x_201209.lef,$(TOP_LEFS)),--top-lef $(lef)) \
	  --partition-chains $(TARGETS_PARTITION_CHAINS) --top-chains $(TARGETS_TOP_CHAINS) \
	  --clocks $(TARGETS_CLOCKS) --top-signoff $(TARGETS_TOP_SIGNOFF) --partition-report $(TARGETS_PARTITION_REPORT) \
	  --flat $(TARGETS_FLAT) --open $(TARGETS_OPEN)

# the flow's wire values per layer against the sign-off's extraction of a routed build
# LAYER_RC_BUILD names a build folder with a sign-off run of both levels; the file of its run label is read too
LAYER_RC_BUILD ?= $(BUILD)
LAYER_RC_TABLE ?= runs/layer_rc.txt
LAYER_RC_FILE_eq_partition ?= $(PARTITION_FLOW)/wire_rc.tcl
LAYER_RC_FILE_eq_top ?= $(TOP_FLOW)/wire_rc.tcl
LAYER_RC_LAYERS_eq_partition := M2 M3 M4 M5 M6
LAYER_RC_LAYERS_eq_top := M2 M3 M4 M5 M6 M7

.PHONY: layer-rc boundary-hold

layer_rc = env PLATFORM_DIR=$(ASAP7) $(OPENROAD) -python -no_splash -exit flow/common/layer_rc.py --level $(1) \
  --odb $(LAYER_RC_BUILD)/signoff/$(1)/layout/final.odb --spef $(LAYER_RC_BUILD)/signoff/$(1)/parasitics/SS.spef \
  --liberty $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz --layer-rc $(LAYER_RC_FILE_$(1)) \
  --layers $(LAYER_RC_LAYERS_$(1)) --run "$$(cat $(LAYER_RC_BUILD)/run)" --table $(LAYER_RC_TABLE) $(2)

layer-rc:
	@test -s $(LAYER_RC_BUILD)/run || { echo "layer-rc: no run label in $(LAYER_RC_BUILD)/run"; exit 1; }
	$(call layer_rc,eq_partition,)
	$(call layer_rc,eq_top,--append)

# hold on the partitions' boundary at FF, timed three ways: the partition alone, the top with the
# partitions' views, and flat; the table gives how much better each level alone reads than flat
BOUNDARY := $(BUILD)/boundary
BOUNDARY_CORNER ?= FF
BOUNDARY_TABLE ?= runs/boundary_hold.txt
BOUNDARY_RUN ?= $(LAYOUT_RUN)
BOUNDARY_PARTITION_VIEW ?= $(BUILD)/handoff/eq_partition/eq_partition_fast.lib
BOUNDARY_VIEWS := partition top flat
BOUNDARY_RUNS = $(foreach view,$(BOUNDARY_VIEWS),$(foreach mode,$(FLAT_MODES),$(view)@$(mode)))
boundary_view = $(word 1,$(subst @, ,$*))
boundary_mode = $(word 2,$(subst @, ,$*))
boundary_env_partition = BOUNDARY_NETLIST=$(FLAT_PARTITION_NETLIST) BOUNDARY_DESIGN=eq_partition \
  BOUNDARY_SPEF=$(subst CORNER,$(BOUNDARY_CORNER),$(FLAT_PARTITION_SPEF)) \
  FLAT_SDC=constraints/eq_partition/$(boundary_mode).sdc
boundary_env_top = BOUNDARY_NETLIST=$(FLAT_TOP_NETLIST) BOUNDARY_DESIGN=eq_top \
  BOUNDARY_SPEF=$(subst CORNER,$(BOUNDARY_CORNER),$(FLAT_TOP_SPEF)) FLAT_SDC=$(FLAT_SDC_DIR)/$(boundary_mode).sdc \
  FLAT_MEMORY_LIBS='$(ASAP7_LIBS)/$(TOP_MEMORY).lib $(BOUNDARY_PARTITION_VIEW)'
boundary_env_flat = FLAT_SDC=$(FLAT_SDC_DIR)/$(boundary_mode).sdc

boundary-hold:
	@$(MAKE) --no-print-directory -k -j $(FLAT_JOBS) $(addprefix boundary-hold-,$(BOUNDARY_RUNS))
	$(PYTHON) flow/common/boundary_table.py --measurements $(BOUNDARY) --modes $(FLAT_MODES) --corner $(BOUNDARY_CORNER) \
	  --run '$(BOUNDARY_RUN)' --table $(BOUNDARY_TABLE)

boundary-hold-%:
	@rm -rf $(BOUNDARY)/$(boundary_view)/$(boundary_mode) && mkdir -p $(BOUNDARY)/$(boundary_view)/$(boundary_mode)
	@$(flat_env) BOUNDARY_VIEW=$(boundary_view) FLAT_MODE=$(boundary_mode) FLAT_CORNER=$(BOUNDARY_CORNER) \
	  FLAT_LIBS='$(strip $(call kit_libs,L R SL,$(BOUNDARY_CORNER)))' FLAT_OUT=$(BOUNDARY)/$(boundary_view)/$(boundary_mode) \
	  $(boundary_env_$(boundary_view)) \
	  $(FLAT_TIMER) -no_splash -threads $(FLAT_THREADS) -exit flow/common/boundary_hold.tcl \
	  > $(BOUNDARY)/$(boundary_view)/$(boundary_mode).log 2>&1 \
	  || { grep '^boundary hold: ' $(BOUNDARY)/$(boundary_view)/$(boundary_mode).log | tail -1; exit 1; }

# the partition's hold slack near the limit after the global route's repair, with the global route's
# estimate and with the sign-off's extraction, for the margin that covers the estimate's error
ESTIMATE := $(BUILD)/estimate
ESTIMATE_SPEF ?= $(BUILD)/signoff/eq_partition/parasitics/FF.spef
ESTIMATE_TABLE ?= runs/estimate_hold.txt
ESTIMATE_RUN ?= $(LAYOUT_RUN)

.PHONY: estimate-hold-eq_partition

estimate-hold-eq_partition:
	mkdir -p $(ESTIMATE)
	$(partition_orfs) run CORNERS=fast RUN_SCRIPT=$(abspath flow/common/estimate_hold.tcl) ESTIMATE_STAGE=5_1_grt ESTIMATE_SPEF= \
	  ESTIMATE_SDC=$(abspath constraints/eq_partition/layout.sdc) ESTIMATE_OUT=$(abspath $(ESTIMATE))/eq_partition_5_1_grt.tsv \
	  RUN_LOG_NAME_STEM=estimate_5_1_grt > $(ESTIMATE)/eq_partition_5_1_grt.log 2>&1 || { tail -3 $(ESTIMATE)/eq_partition_5_1_grt.log; exit 1; }
	$(partition_orfs) run CORNERS=fast RUN_SCRIPT=$(abspath flow/common/estimate_hold.tcl) ESTIMATE_STAGE=6_final \
	  ESTIMATE_SPEF=$(abspath $(ESTIMATE_SPEF)) ESTIMATE_SDC=$(abspath constraints/eq_partition/layout.sdc) \
	  ESTIMATE_OUT=$(abspath $(ESTIMATE))/eq_partition_6_final.tsv RUN_LOG_NAME_STEM=estimate_6_final \
	  > $(ESTIMATE)/eq_partition_6_final.log 2>&1 || { tail -3 $(ESTIMATE)/eq_partition_6_final.log; exit 1; }
	$(PYTHON) flow/common/estimate_table.py --level eq_partition --run '$(ESTIMATE_RUN)' --table $(ESTIMATE_TABLE) \
	  --estimate $(ESTIMATE)/eq_partition_5_1_grt.tsv --extracted $(ESTIMATE)/eq_partition_6_final.tsv

# setup path ends within ENDPOINT_SLACK ps at a saved stage, tabled by unit and class
ENDPOINT_STAGE ?= 3_place
ENDPOINT_SLACK ?= 0
ENDPOINT_COUNT ?= 20000

.PHONY: endpoints-eq_partition endpoints-eq_top

endpoints-eq_partition endpoints-eq_top: endpoints-%:
	mkdir -p $(BUILD)/endpoints
	$(if $(filter eq_top,$*),$(top_orfs),$(partition_orfs)) run RUN_SCRIPT=$(abspath flow/common/endpoints.tcl) \
	  ENDPOINT_STAGE=$(ENDPOINT_STAGE) ENDPOINT_SLACK=$(ENDPOINT_SLACK) ENDPOINT_COUNT=$(ENDPOINT_COUNT) \
	  ENDPOINT_REPORT=$(abspath $(BUILD))/endpoints/$*_$(ENDPOINT_STAGE) RUN_LOG_NAME_STEM=endpoints \
	  > $(BUILD)/endpoints/$*_$(ENDPOINT_STAGE).log 2>&1 || { tail -5 $(BUILD)/endpoints/$*_$(ENDPOINT_STAGE).log; exit 1; }
	$(PYTHON) flow/common/endpoint_table.py $(BUILD)/endpoints/$*_$(ENDPOINT_STAGE).summary \
	  --limit $(ENDPOINT_SLACK) --stage $(ENDPOINT_STAGE)

# the partition's worst internal setup paths timed alone with its own constraints and flat with the top's,
# in the flat timer on the sign-off's extraction; a second reading runs with the timer's hook, if any
FLAT_PARTITION_OUT := $(BUILD)/flat_partition
FLAT_PARTITION_MODE ?= func
FLAT_PARTITION_CORNER ?= SS
FLAT_PARTITION_PATHS ?= 40
FLAT_PARTITION_READINGS := default $(if $(FLAT_TIMER_HOOK_separate),separate)
FLAT_PARTITION_TABLE ?= $(FLAT_PARTITION_OUT)/paths.txt

.PHONY: flat-partition

flat-partition: $(foreach reading,$(FLAT_PARTITION_READINGS),flat-partition-$(reading))
	$(PYTHON) flow/common/flat_partition.py --measurements $(FLAT_PARTITION_OUT) --readings $(FLAT_PARTITION_READINGS) \
	  --mode $(FLAT_PARTITION_MODE) --corner $(FLAT_PARTITION_CORNER) --run '$(LAYOUT_RUN)' --output $(FLAT_PARTITION_TABLE)
	@cat $(FLAT_PARTITION_TABLE)

# the flat session times the partition's own worst paths again, so it runs second
flat-partition-%:
	@rm -rf $(FLAT_PARTITION_OUT)/$* && mkdir -p $(FLAT_PARTITION_OUT)/$*/partition $(FLAT_PARTITION_OUT)/$*/flat
	@$(flat_env) FLAT_VIEW=partition FLAT_MODE=$(FLAT_PARTITION_MODE) FLAT_CORNER=$(FLAT_PARTITION_CORNER) \
	  FLAT_LIBS='$(strip $(call kit_libs,L R SL,$(FLAT_PARTITION_CORNER)))' FLAT_PATHS=$(FLAT_PARTITION_PATHS) \
	  FLAT_PARTITION_SPEF=$(subst CORNER,$(FLAT_PARTITION_CORNER),$(FLAT_PARTITION_SPEF)) \
	  FLAT_SDC=constraints/eq_partition/$(FLAT_PARTITION_MODE).sdc FLAT_OUT=$(FLAT_PARTITION_OUT)/$*/partition \
	  FLAT_TIMER_HOOK=$(FLAT_TIMER_HOOK_$*) \
	  $(FLAT_TIMER) -no_splash -threads $(FLAT_THREADS) -exit flow/common/flat_partition.tcl > $(FLAT_PARTITION_OUT)/$*/partition.log 2>&1 \
	  || { grep '^flat partition: ' $(FLAT_PARTITION_OUT)/$*/partition.log | tail -1; exit 1; }
	@$(flat_env) FLAT_VIEW=flat FLAT_MODE=$(FLAT_PARTITION_MODE) FLAT_CORNER=$(FLAT_PARTITION_CORNER) \
	  FLAT_LIBS='$(strip $(call kit_libs,L R SL,$(FLAT_PARTITION_CORNER)))' FLAT_PATHS=$(FLAT_PARTITION_PATHS) \
	  FLAT_SDC=$(FLAT_SDC_DIR)/$(FLAT_PARTITION_MODE).sdc FLAT_OUT=$(FLAT_PARTITION_OUT)/$*/flat \
	  FLAT_PAIRS=$(FLAT_PARTITION_OUT)/$*/partition/paths.tsv FLAT_TIMER_HOOK=$(FLAT_TIMER_HOOK_$*) \
	  $(FLAT_TIMER) -no_splash -threads $(FLAT_THREADS) -exit flow/common/flat_partition.tcl > $(FLAT_PARTITION_OUT)/$*/flat.log 2>&1 \
	  || { grep '^flat partition: ' $(FLAT_PARTITION_OUT)/$*/flat.log | tail -1; exit 1; }

# the cells that hold repair inserted at each level, by the class of the worst hold path each serves, from the
# final database and the sign-off's extraction, with the rule that names them checked against each stage's DEF
# and the repair's logs
HOLD := $(BUILD)/hold_classes
HOLD_MODES ?= $(FLAT_MODES)
HOLD_CORNER ?= FF
HOLD_NAME_RULE ?= ^hold[0-9]+$$
HOLD_RUN ?= $(LAYOUT_RUN)
HOLD_TABLE ?= runs/hold_classes_$(word 1,$(HOLD_RUN))_$(word 2,$(HOLD_RUN)).txt
HOLD_VIEW_CORNER_FF := fast
HOLD_VIEW_CORNER_SS := slow
HOLD_DB_eq_top ?= $(TOP_RESULTS)/6_final.odb
HOLD_DB_eq_partition ?= $(PARTITION_RESULTS)/6_final.odb
HOLD_LIBS_eq_top = $(call kit_libs,L R SL,$(HOLD_CORNER)) $(ASAP7_LIBS)/$(TOP_MEMORY).lib \
  $(BUILD)/handoff/eq_partition/eq_partition_$(HOLD_VIEW_CORNER_$(HOLD_CORNER)).lib
HOLD_LIBS_eq_partition = $(call kit_libs,L R SL,$(HOLD_CORNER)) $(foreach m,$(PARTITION_MACROS),$(ASAP7_LIBS)/$(m).lib)
HOLD_CLASSES_eq_top := top
HOLD_CLASSES_eq_partition := partition
hold_logs = $(BUILD)/$(1)/logs/asap7/$(1)/base
hold_stages = --snapshot placed $(2)/3_place.def --snapshot cts $(2)/4_cts.def $(call hold_logs,$(1))/4_1_cts.log \
  --snapshot grt $(2)/5_1_grt.def $(call hold_logs,$(1))/5_1_grt.log --snapshot route $(2)/5_route.def
HOLD_STAGES_eq_top = $(call hold_stages,eq_top,$(TOP_RESULTS)) --snapshot eco - $(call hold_logs,eq_top)/6_eco.log
HOLD_STAGES_eq_partition = $(call hold_stages,eq_partition,$(PARTITION_RESULTS)) --snapshot final -
HOLD_RUNS = $(foreach level,$(LEVELS),$(foreach mode,$(HOLD_MODES),$(level)@$(mode)))
hold_level = $(word 1,$(subst @, ,$*))
hold_mode = $(word 2,$(subst @, ,$*))

.PHONY: hold-classes

hold-classes:
	@$(MAKE) --no-print-directory -k -j $(FLAT_JOBS) $(addprefix hold-classes-,$(HOLD_RUNS))
	@test -n '$(HOLD_RUN)' || { echo "hold classes: no run label, in HOLD_RUN or $(BUILD)/run"; exit 1; }
	@rm -f $(HOLD_TABLE).new
	$(foreach level,$(LEVELS),$(PYTHON) flow/common/hold_classes.py --level $(level) --classes $(HOLD_CLASSES_$(level)) \
	  --measurements $(HOLD)/$(level) --modes $(HOLD_MODES) --corner $(HOLD_CORNER) --rule '$(HOLD_NAME_RULE)' \
	  $(HOLD_STAGES_$(level)) --run '$(HOLD_RUN)' --output $(HOLD_TABLE).new $(if $(filter-out $(firstword $(LEVELS)),$(level)),--append) &&) \
	  mv $(HOLD_TABLE).new $(HOLD_TABLE)

hold-classes-%:
	@rm -rf $(HOLD)/$(hold_level)/$(hold_mode) && mkdir -p $(HOLD)/$(hold_level)/$(hold_mode)
	@env HOLD_LEVEL=$(hold_level) HOLD_MODE=$(hold_mode) HOLD_NAME_RULE='$(HOLD_NAME_RULE)' HOLD_OUT=$(HOLD)/$(hold_level)/$(hold_mode) \
	  HOLD_LIBS='$(strip $(HOLD_LIBS_$(hold_level)))' HOLD_DB=$(HOLD_DB_$(hold_level)) HOLD_PARTITION=eq_partition \
	  HOLD_SPEF=$(BUILD)/signoff/$(hold_level)/parasitics/$(HOLD_CORNER).spef HOLD_SDC=constraints/$(hold_level)/$(hold_mode).sdc \
	  $(FLAT_TIMER) -no_splash -threads $(FLAT_THREADS) -exit flow/common/hold_classes.tcl > $(HOLD)/$(hold_level)/$(hold_mode).log 2>&1 \
	  || { grep '^hold classes: ' $(HOLD)/$(hold_level)/$(hold_mode).log | tail -1; exit 1; }

# scan_en in scan shift at both levels: every scan flip-flop's and clock gate's SE, and each partition's
# scan_en pin, found through scan_en's buffer tree, must be timed from the port and meet setup at SS and
# hold at FF, on the final database and the sign-off's extraction
SCAN_ENABLE := $(BUILD)/scan_enable
SCAN_ENABLE_MODE ?= scan_shift
SCAN_ENABLE_RUNS = $(foreach level,$(LEVELS),$(level)@SS@setup $(level)@FF@hold)
SCAN_ENABLE_VIEW_SS := slow
SCAN_ENABLE_VIEW_FF := fast
SCAN_ENABLE_SDC_eq_top ?= constraints/eq_top/$(SCAN_ENABLE_MODE).sdc
SCAN_ENABLE_SDC_eq_partition ?= constraints/eq_partition/$(SCAN_ENABLE_MODE).sdc
scan_enable_level = $(word 1,$(subst @, ,$*))
scan_enable_corner = $(word 2,$(subst @, ,$*))
scan_enable_check = $(word 3,$(subst @, ,$*))
scan_enable_libs_eq_top = $(call kit_libs,L R SL,$(1)) $(ASAP7_LIBS)/$(TOP_MEMORY).lib \
  $(BUILD)/handoff/eq_partition/eq_partition_$(SCAN_ENABLE_VIEW_$(1)).lib
scan_enable_libs_eq_partition = $(call kit_libs,L R SL,$(1)) $(foreach m,$(PARTITION_MACROS),$(ASAP7_LIBS)/$(m).lib)

.PHONY: scan-enable-timing scan-enable-timing-held

scan-enable-timing:
	@$(MAKE) --no-print-directory -k -j $(FLAT_JOBS) $(addprefix scan-enable-timing-,$(SCAN_ENABLE_RUNS)); status=$$?; \
	  cat $(foreach run,$(SCAN_ENABLE_RUNS),$(SCAN_ENABLE)/$(subst @,/,$(run))/summary.txt) 2> /dev/null; exit $$status

scan-enable-timing-%:
	@rm -rf $(SCAN_ENABLE)/$(subst @,/,$*) && mkdir -p $(SCAN_ENABLE)/$(subst @,/,$*)
	@env SCAN_ENABLE_LEVEL=$(scan_enable_level) SCAN_ENABLE_CORNER=$(scan_enable_corner) SCAN_ENABLE_CHECK=$(scan_enable_check) \
	  SCAN_ENABLE_OUT=$(SCAN_ENABLE)/$(subst @,/,$*) SCAN_ENABLE_DB=$(HOLD_DB_$(scan_enable_level)) \
	  SCAN_ENABLE_LIBS='$(strip $(call scan_enable_libs_$(scan_enable_level),$(scan_enable_corner)))' \
	  SCAN_ENABLE_SPEF=$(BUILD)/signoff/$(scan_enable_level)/parasitics/$(scan_enable_corner).spef \
	  SCAN_ENABLE_SDC=$(SCAN_ENABLE_SDC_$(scan_enable_level)) \
	  $(FLAT_TIMER) -no_splash -threads $(FLAT_THREADS) -exit flow/common/scan_enable.tcl > $(SCAN_ENABLE)/$(subst @,/,$*).log 2>&1 \
	  || { grep '^scan enable: ' $(SCAN_ENABLE)/$(subst @,/,$*).log | tail -1; exit 1; }

# the check on release 1.6's scan shift constraints, which held scan_en at 1: it must fail at both levels
# for want of a timed path
SCAN_ENABLE_HELD ?= fa072a0

scan-enable-timing-held:
	@rm -rf $(SCAN_ENABLE)/held && mkdir -p $(SCAN_ENABLE)/held
	@git archive $(SCAN_ENABLE_HELD) constraints | tar -x -C $(SCAN_ENABLE)/held
	@grep -q 'set_case_analysis 1 \[get_ports scan_en\]' $(SCAN_ENABLE)/held/constraints/eq_top/scan_shift.sdc
	@for level in $(LEVELS); do \
	  if $(MAKE) --no-print-directory scan-enable-timing-$$level@SS@setup SCAN_ENABLE=$(SCAN_ENABLE)/held/runs \
	      SCAN_ENABLE_SDC_$$level=$(SCAN_ENABLE)/held/constraints/$$level/$(SCAN_ENABLE_MODE).sdc; then \
	    echo "scan-enable-timing-held: $$level passed with scan_en held"; exit 1; \
	  fi; \
	  grep -q 'with no timed path from scan_en' $(SCAN_ENABLE)/held/runs/$$level/SS/setup.log || exit 1; \
	done; \
	echo "scan-enable-timing-held: both levels fail with scan_en held at 1"
