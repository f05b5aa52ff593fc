include tools/netlist_simulation.mk

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
NETLIST_PYTHON ?= python3
NETLIST_BUILD := $(BUILD)/netlist
NETLIST_KIT ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETLIST_CELLS := $(NETLIST_BUILD)/cells.v
NETLIST_MEMORIES := tb/models/fakeram7_256x32.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
NETLIST_STUCK_MODELS := $(patsubst tb/models/%.v,$(NETLIST_BUILD)/eq_top/stuck/%.sv,$(NETLIST_MEMORIES))

# netlists under test, and the view each level runs: netlist; rtl, or mixed (the top's
# RTL around the partition's netlist) for a dry run
PARTITION_NETLIST ?= $(BUILD)/eq_partition/results/asap7/eq_partition/base/6_final.v
TOP_NETLIST ?= $(BUILD)/eq_top/orfs/results/asap7/eq_top/base/6_final.v
PARTITION_CHAIN_REPORT ?= $(BUILD)/eq_partition/reports/asap7/eq_partition/base/scan_chains.txt
TOP_CHAIN_REPORT ?= $(BUILD)/eq_top/orfs/reports/asap7/eq_top/base/scan_chains.txt
eq_partition_VIEW ?= netlist
eq_top_VIEW ?= netlist

# fault of the second memory test run: memory 6 is partition 1's band rows, entries 0 to 3
MBIST_FAULT_MEMORY ?= 6
MBIST_FAULT_INSTANCE ?= u_partition1.u_band_low.u_macro
MBIST_FAULT_ADDRESS ?= 90
MBIST_FAULT_BIT ?= 77
MBIST_FAULT_VALUE ?= 1

NETLIST_RTL = $(shell $(NETLIST_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
level_netlists = $(if $(filter eq_top,$(1)),$(if $(filter mixed,$(eq_top_VIEW)),,$(TOP_NETLIST)) $(PARTITION_NETLIST),$(PARTITION_NETLIST))
level_define = $(if $(filter eq_top,$(1)),+define+TOP_LEVEL)

# a missing netlist fails the check
define require_netlists
@for netlist in $(1); do \
  if [ ! -s $$netlist ]; then echo "no netlist at $$netlist"; exit 1; fi; \
done
endef

# $(call file_list,LEVEL,LIST,MEMORY_MODELS,BENCH)
define file_list
@mkdir -p $(dir $(2))
@if [ "$($(1)_VIEW)" = rtl ]; then \
  printf '%s\n' tb/models/ICGx1_ASAP7_75t_R.v $(3) $(NETLIST_RTL) $(4) > $(2); \
elif [ "$($(1)_VIEW)" = netlist ]; then \
  printf '%s\n' $(NETLIST_CELLS) $(3) $(call level_netlists,$(1)) $(4) > $(2); \
elif [ "$($(1)_VIEW)" = mixed ] && [ $(1) = eq_top ]; then \
  printf '%s\n' $(NETLIST_CELLS) $(3) $(filter-out rtl/eq_partition.sv,$(NETLIST_RTL)) $(PARTITION_NETLIST) $(4) > $(2); \
else \
  echo "$(1)_VIEW is netlist, rtl or, at the top, mixed; not $($(1)_VIEW)"; exit 1; \
fi
endef

define netlist_check
$(if $(filter netlist mixed,$($(1)_VIEW)),$(call require_netlists,$(call level_netlists,$(1))))
endef

.PHONY: scan-eq_partition scan-eq_top mbist-eq_top mbist-address-mutant tap-eq_top xcheck-eq_partition xcheck-eq_top \
  xcheck-tap-eq_top netlist-eq_partition netlist-eq_top

netlist-eq_partition: scan-eq_partition xcheck-eq_partition
netlist-eq_top: scan-eq_top mbist-eq_top tap-eq_top xcheck-eq_top xcheck-tap-eq_top

# cell models of every threshold flavor, the project's clock gate in place of the kit's
$(NETLIST_CELLS): tb/netlist/cell_library.py tb/models/ICGx1_ASAP7_75t_R.v $(wildcard $(NETLIST_KIT)/*.v)
	@mkdir -p $(@D)
	$(NETLIST_PYTHON) tb/netlist/cell_library.py --kit $(NETLIST_KIT) \
	  --replace tb/models/ICGx1_ASAP7_75t_R.v --out $@

# scan shift through every chain, with lengths and polarities traced from the netlist
scan-eq_partition scan-eq_top: scan-%: $(NETLIST_CELLS)
	@if [ "$($*_VIEW)" != netlist ]; then echo "scan chains exist only in the netlist"; exit 1; fi
	$(call netlist_check,$*)
	@mkdir -p $(NETLIST_BUILD)/$*
	$(NETLIST_PYTHON) tb/netlist/trace_chains.py --top $* \
	  $(foreach netlist,$(call level_netlists,$*),--netlist $(netlist)) \
	  --models $(NETLIST_CELLS) $(foreach model,$(NETLIST_MEMORIES),--models $(model)) \
	  $(foreach report,$(wildcard $(if $(filter eq_top,$*),$(TOP_CHAIN_REPORT),$(PARTITION_CHAIN_REPORT))),--report $(report)) \
	  --out $(NETLIST_BUILD)/$*/chains.hex --list $(NETLIST_BUILD)/$*/chains.txt
	$(call file_list,$*,$(NETLIST_BUILD)/$*/scan.f,$(NETLIST_MEMORIES),tb/netlist/scan_shift_tb.sv)
	$(call netlist_simulation,scan_shift_tb,$(NETLIST_BUILD)/$*/scan.f,$(call level_define,$*) +chains=$(NETLIST_BUILD)/$*/chains.hex \
	  +measured=$(NETLIST_BUILD)/$*/measured.txt)

# memory test through the TAP: clean and polling, then with one stuck bit and a fixed wait
mbist-eq_top: $(NETLIST_CELLS)
	$(call netlist_check,eq_top)
	$(call file_list,eq_top,$(NETLIST_BUILD)/eq_top/mbist.f,$(NETLIST_MEMORIES),tb/netlist/mbist_tb.sv)
	$(call netlist_simulation,mbist_tb,$(NETLIST_BUILD)/eq_top/mbist.f)
	rm -rf $(NETLIST_BUILD)/eq_top/stuck
	$(NETLIST_PYTHON) tb/netlist/stuck_memory.py $(NETLIST_MEMORIES) --out $(NETLIST_BUILD)/eq_top/stuck
	$(call file_list,eq_top,$(NETLIST_BUILD)/eq_top/mbist_stuck.f,$(NETLIST_STUCK_MODELS),tb/netlist/mbist_tb.sv)
	$(call netlist_simulation,mbist_tb,$(NETLIST_BUILD)/eq_top/mbist_stuck.f, \
	  +stuck_memory=$(MBIST_FAULT_INSTANCE) +stuck_address=$(MBIST_FAULT_ADDRESS) \
	  +stuck_bit=$(MBIST_FAULT_BIT) +stuck_value=$(MBIST_FAULT_VALUE) \
	  +fault_memory=$(MBIST_FAULT_MEMORY) +fault_address=$(MBIST_FAULT_ADDRESS) +fixed_wait)

# the top draw's u_mbist.address_delay[6] stuck at 1, in a copy of the top's RTL around the routed
# partitions (MBIST_MUTANT_VIEW=rtl for the partitions' RTL). The planted fault sits at an address
# whose bit 6 is 0, so the design must report it and the mutant the address with bit 6 set.
MBIST_MUTANT_BUILD := $(NETLIST_BUILD)/mbist_mutant
MBIST_MUTANT_VIEW ?= mixed
MBIST_MUTANT_ADDRESS ?= 37
MBIST_MUTANT_LINE := 179
MBIST_MUTANT_OLD := {address_delay[4:0], bist_address}
# the first stage's bit 6 reads 1 wherever it is used, as a flip-flop output stuck at 1 gives it
MBIST_MUTANT_NEW ?= {address_delay[4:1], address_delay[0] | 8'h40, bist_address}
MBIST_MUTANT_ARGS = +stuck_memory=$(MBIST_FAULT_INSTANCE) +stuck_address=$(MBIST_MUTANT_ADDRESS) \
  +stuck_bit=$(MBIST_FAULT_BIT) +stuck_value=$(MBIST_FAULT_VALUE) \
  +fault_memory=$(MBIST_FAULT_MEMORY) +fault_address=$(MBIST_MUTANT_ADDRESS) +fixed_wait
mbist_mutant_rtl = $(if $(filter mixed,$(MBIST_MUTANT_VIEW)),$(filter-out rtl/eq_partition.sv,$(NETLIST_RTL)) $(PARTITION_NETLIST),$(NETLIST_RTL))

mbist-address-mutant: $(NETLIST_CELLS)
	@if [ $$(( $(MBIST_MUTANT_ADDRESS) & 64 )) -ne 0 ]; then echo "MBIST_MUTANT_ADDRESS must have bit 6 at 0"; exit 1; fi
	$(if $(filter mixed,$(MBIST_MUTANT_VIEW)),$(call require_netlists,$(PARTITION_NETLIST)))
	rm -rf $(MBIST_MUTANT_BUILD)
	$(NETLIST_PYTHON) tb/netlist/mutant_copy.py --rtl rtl --out $(MBIST_MUTANT_BUILD)/mutant/rtl \
	  --file eq_mbist_controller.sv --line $(MBIST_MUTANT_LINE) --old "$(MBIST_MUTANT_OLD)" --new "$(MBIST_MUTANT_NEW)"
	$(NETLIST_PYTHON) tb/netlist/stuck_memory.py $(NETLIST_MEMORIES) --out $(MBIST_MUTANT_BUILD)/stuck
	@for copy in design mutant; do \
	  mkdir -p $(MBIST_MUTANT_BUILD)/$$copy; \
	  if [ $$copy = design ]; then files='$(mbist_mutant_rtl)'; \
	  else files='$(patsubst rtl/%,$(MBIST_MUTANT_BUILD)/mutant/rtl/%,$(mbist_mutant_rtl))'; fi; \
	  printf '%s\n' $(if $(filter mixed,$(MBIST_MUTANT_VIEW)),$(NETLIST_CELLS),tb/models/ICGx1_ASAP7_75t_R.v) \
	    $(patsubst tb/models/%.v,$(MBIST_MUTANT_BUILD)/stuck/%.sv,$(NETLIST_MEMORIES)) $$files tb/netlist/mbist_tb.sv \
	    > $(MBIST_MUTANT_BUILD)/$$copy/files.f; \
	done
	$(call netlist_simulation,mbist_tb,$(MBIST_MUTANT_BUILD)/design/files.f,$(MBIST_MUTANT_ARGS)) \
	  > $(MBIST_MUTANT_BUILD)/design/run.log 2>&1; echo $$? > $(MBIST_MUTANT_BUILD)/design/status
	$(call netlist_simulation,mbist_tb,$(MBIST_MUTANT_BUILD)/mutant/files.f,$(MBIST_MUTANT_ARGS)) \
	  > $(MBIST_MUTANT_BUILD)/mutant/run.log 2>&1; echo $$? > $(MBIST_MUTANT_BUILD)/mutant/status
	@for copy in design mutant; do \
	  echo "$$copy, exit $$(cat $(MBIST_MUTANT_BUILD)/$$copy/status):"; \
	  grep -E '^(mbist|memory|status|Error|ERROR)|stuck at|checks failed' $(MBIST_MUTANT_BUILD)/$$copy/run.log | sed 's/^/  /'; \
	done
	@wrong=$$(( $(MBIST_MUTANT_ADDRESS) | 64 )); \
	test $$(cat $(MBIST_MUTANT_BUILD)/design/status) -eq 0 && \
	grep -q '^mbist: done after a wait of [0-9]* tck cycles, memory $(MBIST_FAULT_MEMORY) alone failed, first at address $(MBIST_MUTANT_ADDRESS)$$' \
	  $(MBIST_MUTANT_BUILD)/design/run.log || { echo "the design does not report address $(MBIST_MUTANT_ADDRESS)"; exit 1; }; \
	test $$(cat $(MBIST_MUTANT_BUILD)/mutant/status) -ne 0 && \
	grep -q "^memory $(MBIST_FAULT_MEMORY): fail flag 1 at address $$wrong, expected 1 at $(MBIST_MUTANT_ADDRESS)$$" \
	  $(MBIST_MUTANT_BUILD)/mutant/run.log || { echo "the mutant is not caught at address $$wrong"; exit 1; }; \
	echo "mutant caught: address $(MBIST_MUTANT_ADDRESS) reported as $$wrong"

# IDCODE, instruction capture and bypass
tap-eq_top: $(NETLIST_CELLS)
	$(call netlist_check,eq_top)
	$(call file_list,eq_top,$(NETLIST_BUILD)/eq_top/tap.f,$(NETLIST_MEMORIES),tb/netlist/tap_tb.sv)
	$(call netlist_simulation,tap_tb,$(NETLIST_BUILD)/eq_top/tap.f)

# no unknown control output after reset
xcheck-eq_partition xcheck-eq_top: xcheck-%: $(NETLIST_CELLS)
	$(call netlist_check,$*)
	$(call file_list,$*,$(NETLIST_BUILD)/$*/xcheck.f,$(NETLIST_MEMORIES),tb/netlist/x_check_tb.sv)
	$(call netlist_simulation,x_check_tb,$(NETLIST_BUILD)/$*/xcheck.f,$(call level_define,$*))

include tests/chain_description.mk
# the same with the TAP never reset, jtag_tck stopped and its MBIST select and start registers
# at 1: MBIST select stays 0 after rst_n; the registers are found by their RTL names
TAP_UNRESET_REGISTERS := TAP_SELECT=u_tap.mbist_select TAP_START=u_tap.mbist_start \
  MBIST_SELECT=u_mbist.select MBIST_ENABLE=u_mbist.bist_enable

xcheck-tap-eq_top: $(NETLIST_CELLS)
	$(call netlist_check,eq_top)
	$(NETLIST_PYTHON) tb/netlist/register_names.py --top eq_top \
	  $(if $(filter rtl,$(eq_top_VIEW)),,--netlist $(TOP_NETLIST)) \
	  $(addprefix --register ,$(TAP_UNRESET_REGISTERS)) --out $(NETLIST_BUILD)/eq_top/tap_unreset/registers.svh
	$(call file_list,eq_top,$(NETLIST_BUILD)/eq_top/xcheck_tap.f,$(NETLIST_MEMORIES),tb/netlist/x_check_tb.sv)
	$(call netlist_simulation,x_check_tb,$(NETLIST_BUILD)/eq_top/xcheck_tap.f,+define+TOP_LEVEL +define+TAP_UNRESET \
	  +incdir+$(NETLIST_BUILD)/eq_top/tap_unreset)
