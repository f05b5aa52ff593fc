# tree
export CTS_ARGS = -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -max_skew 30

# memories join the register tree once it stands; timing is repaired after the budgets follow the tree
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_memories.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl

# hold reads a few ps worse in the top's flat timing than in the partition alone
export HOLD_SLACK_MARGIN  = 8
export SETUP_SLACK_MARGIN = 0
