# tree
export CTS_ARGS = -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -max_skew 30

# memories join the register tree once it stands; timing is repaired after the budgets follow the tree
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_memories.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl

# Repair keeps 20 ps of hold in hand. The global route's estimate reads the input
# ports' hold paths about 12 ps better than the final extraction, and the top's flat
# timing reads hold inside the partition a few ps worse again than the partition alone.
export HOLD_SLACK_MARGIN  = 20
export SETUP_SLACK_MARGIN = 0
