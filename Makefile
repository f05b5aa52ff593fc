include tools/tools.mk
include tools/equivalence.mk

export FLOW_HOME ?= /opt/orfs/flow
BUILD := build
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

.PHONY: views signoff

# hand-off views of both levels
LEVELS := eq_partition eq_top
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow fast
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) .v .spef)
TOP_VIEWS_RULE := $(shell grep -ls '^views-eq_top *:' $(wildcard flow/*/rules.mk))

views: views-eq_partition
ifeq ($(TOP_VIEWS_RULE),)
	@echo "views: no rule views-eq_top in flow/eq_top/rules.mk, so the top has no views"; exit 1
else
	$(MAKE) --no-print-directory views-eq_top
endif
	@missing=0; \
	for file in $(foreach level,$(LEVELS),$(call handoff_files,$(level))); do \
	  if [ ! -s $$file ]; then echo "views: missing $$file"; missing=1; fi; \
	done; \
	for level in $(LEVELS); do \
	  if ! ls $(HANDOFF)/$$level/sdc/*.sdc > /dev/null 2>&1; then echo "views: no SDC in $(HANDOFF)/$$level/sdc"; missing=1; fi; \
	done; \
	test $$missing -eq 0

# every level rebuilt from nothing to GDS, then the sign-off and the netlist simulations;
# the checks after the rebuild all run, and any failure fails the target
# chain-description runs the scan shift of both levels; flat timing and the targets read the sign-off's layouts
SIGNOFF_CHECKS := $(addprefix signoff-,$(LEVELS)) chain-description xcheck-eq_partition \
  mbist-eq_top tap-eq_top xcheck-eq_top xcheck-tap-eq_top flat-timing targets check-floorplan-eq_top
SIGNOFF_ARGS ?= --record

.PHONY: $(addprefix signoff-,$(LEVELS))

signoff:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS) handoff netlist signoff)
	$(MAKE) --no-print-directory views $(TOP_PARTITION_TYPICAL)/eq_partition_typical.lib
	@failed=0; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "FAILED: $$check"; failed=1; }; \
	done; \
	test $$failed -eq 0

$(addprefix signoff-,$(LEVELS)): signoff-%:
	signoff run $(SIGNOFF_ARGS) signoff/$*.toml --out $(BUILD)/signoff/$*
