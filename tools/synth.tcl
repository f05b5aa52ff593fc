proc var {name} { string trim $::env($name) }

set out [var SYNTH_OUT]
file mkdir $out

set_thread_count [var SYNTH_THREADS]

# slow corner first, since the first library sets the units, then the macros
read_liberty -dont_use [var SYNTH_DONT_USE] {*}[var SYNTH_LIBS] {*}[var SYNTH_MACRO_LIBS]
read_lef {*}[var SYNTH_LEFS]

set_tie_cells -per_port
set_design_rules -same_polarity -keep_tap_names

# registers pair by name with the RTL for the sign-off checks
set_register_policy keep
set_keep_registers

# parameters of the top module, such as the revision
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter [var SYNTH_PARAMETERS] { lappend parameters -parameter $parameter }
}

read_rtl -top [var SYNTH_TOP] {*}$parameters {*}[var SYNTH_RTL]
link_design

# instantiated clock gates stay, also those held open
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

read_sdc -read_dir /opt/signoff -read_dir [file dirname [var SYNTH_SDC]] [var SYNTH_SDC]

synthesize -effort high -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_estimate > $out/estimate.rpt
write_register_record $out/registers.txt
write_netlist $out/netlist.v
