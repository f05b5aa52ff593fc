include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
BUILD := build
OPENROAD := openroad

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
