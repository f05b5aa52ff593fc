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

.PHONY: scan-eq_partition scan-eq_top mbist-eq_top tap-eq_top xcheck-eq_partition xcheck-eq_top \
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
