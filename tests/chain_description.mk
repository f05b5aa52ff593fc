CHAIN_DESCRIPTION := doc/scan_chains.inc

# the test document's chain table, traced from both netlists and held against the lengths
# that both scan simulations measure first
.PHONY: chain-description
chain-description: $(NETLIST_CELLS)
	rm -f $(NETLIST_BUILD)/eq_partition/measured.txt $(NETLIST_BUILD)/eq_top/measured.txt
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-eq_partition
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-eq_top
	$(NETLIST_PYTHON) tb/netlist/describe_chains.py --top eq_top --partition eq_partition \
	  $(foreach netlist,$(call level_netlists,eq_top),--netlist $(netlist)) \
	  --models $(NETLIST_CELLS) $(foreach model,$(NETLIST_MEMORIES),--models $(model)) \
	  --measured-top $(NETLIST_BUILD)/eq_top/measured.txt \
	  --measured-partition $(NETLIST_BUILD)/eq_partition/measured.txt \
	  --out $(CHAIN_DESCRIPTION)
