source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc fail {message} {
  puts "estimate hold: $message"
  exit 1
}

# one stage's hold slack at every endpoint near the limit, with the global route's estimate or with the
# sign-off's extraction, against the committed constraints
read_db $::env(RESULTS_DIR)/$::env(ESTIMATE_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(ESTIMATE_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
if {$::env(ESTIMATE_SPEF) ne ""} {
  read_spef $::env(ESTIMATE_SPEF)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  fail "$::env(ESTIMATE_STAGE).odb has no global routes"
}

set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 50]
if {![llength $paths]} { fail "no endpoint within 50 ps of the hold limit" }
set table [open $::env(ESTIMATE_OUT) w]
foreach path $paths {
  puts $table [format "%s\t%.2f" [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]]
}
close $table
puts "estimate hold: $::env(ESTIMATE_STAGE), [llength $paths] endpoints, worst [format %.2f [expr {[[lindex $paths 0] slack] * 1e12}]] ps"
