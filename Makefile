include tools/tools.mk
include tools/equivalence.mk

export FLOW_HOME ?= /opt/orfs/flow
BUILD := build

# the run whose layouts stand in $(BUILD): the name given to the sign-off as RUN_NAME, and the commit
COMMIT := $(shell git rev-parse --short HEAD 2> /dev/null)
LAYOUT_RUN = $(shell cat $(BUILD)/run 2> /dev/null)
OPENROAD := openroad
PYTHON ?= /usr/bin/python3
NETLIST_PYTHON ?= $(PYTHON)

.PHONY: FORCE
FORCE:

# A stamp's date moves only when the content of its inputs, or the given settings, change,
# so the stages behind it redo themselves on content and never on dates alone.
define stamp
@mkdir -p $(@D)
@{ echo '$(strip $(2))'; sha256sum $(filter-out FORCE,$(1)); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

# the stock flow for one level, one stage at a time, in an environment of its own, since
# the levels' settings share this make's variables
define orfs
env -i PATH="$$PATH" HOME="$$HOME" TMPDIR=/tmp PYTHON_EXE="$$PYTHON_EXE" PDK_ROOT="$$PDK_ROOT" \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath $(BUILD)/$(1)) \
  NUM_CORES=$(THREADS) $(ROUTER_FLOW_VARS)
endef

include $(wildcard flow/*/rules.mk)

# the routed netlists and chain reports of the top, where its flow leaves them
TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
TOP_CHAIN_REPORT ?= $(TOP_REPORTS)/scan_chains.txt

include tests/netlist.mk
include tests/probes.mk
include ci.mk

.PHONY: views check-views handoff-parasitics signoff

# hand-off views of both levels
LEVELS := eq_partition eq_top
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow fast
SPEF_CORNERS := SS FF
HANDOFF_MODES := func scan_shift scan_capture mbist
HANDOFF_SDC_eq_partition := interface
HANDOFF_SDC_eq_top := eq_top
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) .v \
  $(foreach corner,$(SPEF_CORNERS),_$(corner).spef)) \
  $(foreach sdc,$(HANDOFF_MODES) $(HANDOFF_SDC_$(1)),$(HANDOFF)/$(1)/sdc/$(sdc).sdc)
TOP_VIEWS_RULE := $(shell grep -ls '^views-eq_top *:' $(wildcard flow/*/rules.mk))

# ASAP7 has one set of extraction rules, so the flow's one SPEF stands for both corners until the
# sign-off's own extraction replaces it. The top's mode files source their shared file beside them,
# so that they read from any folder.
views: views-eq_partition
ifeq ($(TOP_VIEWS_RULE),)
	@echo "views: no rule views-eq_top in flow/eq_top/rules.mk, so the top has no views"; exit 1
else
	$(MAKE) --no-print-directory views-eq_top
endif
	for level in $(LEVELS); do \
	  for corner in $(SPEF_CORNERS); do cp $(HANDOFF)/$$level/$$level.spef $(HANDOFF)/$$level/$${level}_$$corner.spef || exit 1; done; \
	  rm $(HANDOFF)/$$level/$$level.spef; \
	done
	sed -i 's|^source constraints/eq_top/eq_top.sdc$$|source [file join [file dirname [info script]] eq_top.sdc]|' $(HANDOFF)/eq_top/sdc/*.sdc
	@$(MAKE) --no-print-directory check-views

check-views:
	@missing=0; \
	for file in $(foreach level,$(LEVELS),$(call handoff_files,$(level))); do \
	  if [ ! -s $$file ]; then echo "views: missing $$file"; missing=1; fi; \
	done; \
	if grep -l '^source constraints/' $(HANDOFF)/*/sdc/*.sdc 2> /dev/null; then echo "views: SDC above reads from the project's root"; missing=1; fi; \
	test $$missing -eq 0 && echo "views: $(words $(foreach level,$(LEVELS),$(call handoff_files,$(level)))) files in $(HANDOFF)"

# the sign-off's extraction of each corner, which is what it timed, in place of the flow's
SIGNOFF_PARASITICS ?= $(BUILD)/signoff

handoff-parasitics:
	@missing=0; \
	for level in $(LEVELS); do for corner in $(SPEF_CORNERS); do \
	  if [ ! -s $(SIGNOFF_PARASITICS)/$$level/parasitics/$$corner.spef ]; then \
	    echo "handoff-parasitics: missing $(SIGNOFF_PARASITICS)/$$level/parasitics/$$corner.spef"; missing=1; fi; \
	done; done; \
	test $$missing -eq 0
	for level in $(LEVELS); do for corner in $(SPEF_CORNERS); do \
	  cp $(SIGNOFF_PARASITICS)/$$level/parasitics/$$corner.spef $(HANDOFF)/$$level/$${level}_$$corner.spef || exit 1; \
	done; done
	@$(MAKE) --no-print-directory check-views

# every level rebuilt from nothing to GDS, then the sign-off and the netlist simulations;
# the checks after the rebuild all run, and any failure fails the target
# chain-description runs the scan shift of both levels; flat timing and the targets read the sign-off's layouts
SIGNOFF_CHECKS := check-bumps-eq_top $(addprefix signoff-,$(LEVELS)) handoff-parasitics chain-description xcheck-eq_partition \
  mbist-eq_top mbist-address-mutant tap-eq_top xcheck-eq_top xcheck-tap-eq_top flat-timing clock-insertion hold-classes flat-partition \
  scan-enable-timing \
  targets check-floorplan-eq_top \
  pin-table power-table power-breakdown spare-table compare-lef
SIGNOFF_ARGS ?= --record

.PHONY: $(addprefix signoff-,$(LEVELS))

signoff:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS) handoff netlist signoff)
	mkdir -p $(BUILD)
	echo '$(if $(RUN_NAME),$(RUN_NAME) (commit $(COMMIT)),commit $(COMMIT))' > $(BUILD)/run
	$(MAKE) --no-print-directory views $(TOP_PARTITION_TYPICAL)/eq_partition_typical.lib
	@failed=0; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "FAILED: $$check"; failed=1; }; \
	done; \
	test $$failed -eq 0

$(addprefix signoff-,$(LEVELS)): signoff-%:
	signoff run $(SIGNOFF_ARGS) signoff/$*.toml --out $(BUILD)/signoff/$*
