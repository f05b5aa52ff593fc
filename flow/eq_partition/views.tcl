# one corner a session, or the fast view takes the slow clock-to-output
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set views $::env(VIEW_DIR)

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# the top's own drivers stand in the top's timing, so the constraints here have none. They are the
# layout's, which hold no test control by case analysis: func's left bist_enable, scan_en and scan_mode
# without arcs, and the top never timed its paths into them
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -corner $corner -library_name eq_partition_$corner $views/eq_partition_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/eq_partition.lef
}
