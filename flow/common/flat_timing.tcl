proc fail {message} {
  puts "flat timing: $message"
  exit 1
}

proc slack_ps {min_max} {
  set slack [sta::worst_slack_cmd $min_max]
  if {$slack > 1e-3} { return none }
  format %.1f [expr {$slack * 1e12 + 0.0}]
}

source [file join [file dirname [info script]] flat_design.tcl]

# port budgets count from the mean clock arrival at the top's own registers, and a flat netlist adds
# the partitions' later registers to that mean. Timed flat, outputs then miss hold that the top's
# sign-off meets, so the ports stay the top's own check
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]

# the top's constraints derate only the top's memories, so every memory gets its derate here
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach lib $::env(FLAT_MEMORY_LIBS) {
  set memories [get_lib_cells -quiet [file rootname [file tail $lib]]/*]
  if {[llength $memories]} {
    set_timing_derate -cell_delay -early 0.90 $memories
    set_timing_derate -cell_delay -late 1.10 $memories
  }
}

# the SDC's port loads reach the timer only with the top's parasitics read after them
read_spef $top_spef
report_parasitic_annotation -report_unannotated > $out/annotation.rpt

# a driver without parasitics counts only where it has a load. A net that crosses a partition's pin
# must have both levels' parts joined, or it is partial: OpenSTA kept only the top's part of such
# nets, which made the paths across the boundary fast
set unannotated 0
set partial 0
set section ""
set sections 0
set report [open $out/annotation.rpt]
foreach line [split [read $report] \n] {
  if {[regexp {^Found (\d+) partially unannotated} $line -> partial]} {
    set section partial
    incr sections
  } elseif {[regexp {^Found \d+ unannotated} $line]} {
    set section none
    incr sections
  } elseif {$section eq "none" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      incr unannotated
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr unannotated }
  }
}
close $report
if {$sections != 2} { fail "$out/annotation.rpt has $sections of its two counts" }

# timing
set failed 0
set summary [open $out/summary.txt w]
set setup [slack_ps max]
set hold [slack_ps min]
report_checks -path_delay max -group_path_count 20 -format end > $out/setup.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out/hold.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $out/hold.rpt

# boundary pins, as the leaf pins on each port's net inside the partition, since paths never
# pass through a module's pin; clocks aside
set boundary {}
set clock_ports 0
foreach port [get_pins -of_objects $partitions] {
  set inside [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]]
  if {![llength $inside]} continue
  if {[llength [get_property [lindex $inside 0] clocks]]} {
    incr clock_ports
    continue
  }
  lappend boundary {*}$inside
}
if {$clock_ports < [llength $partitions] || ![llength $boundary]} {
  fail "$clock_ports clock ports and [llength $boundary] boundary pins found in [llength $partitions] partitions"
}

# paths through the partitions' pins
set crossing {}
foreach min_max {max min} label {setup hold} {
  set ends [find_timing_paths -path_delay $min_max -through $boundary -group_path_count 1]
  dict set crossing $label [expr {[llength $ends] ? [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]] : "none"}]
  report_checks -path_delay $min_max -through $boundary -group_path_count 20 -format end > $out/boundary_$label.rpt
  report_checks -path_delay $min_max -through $boundary -digits 1 >> $out/boundary_$label.rpt
}
foreach slack [list $setup $hold [dict get $crossing setup] [dict get $crossing hold]] {
  if {[string is double -strict $slack] && $slack < 0} { set failed 1 }
}

# unconstrained endpoints, each accounted for by class
check_setup -unconstrained_endpoints -verbose > $out/unconstrained.rpt
set unconstrained 0
set endpoints {}
set report [open $out/unconstrained.rpt]
foreach line [split [read $report] \n] {
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $line -> unconstrained]} continue
  if {[regexp {^\s+(\S+)$} $line -> name]} { lappend endpoints $name }
}
close $report
if {$unconstrained != [llength $endpoints]} {
  fail "$out/unconstrained.rpt lists [llength $endpoints] of $unconstrained endpoints"
}

# an endpoint whose every startpoint is an input port lost its paths to the port exception above
set input_ports [lmap port [all_inputs -no_clocks] { get_full_name $port }]
set from_ports 0
set unexplained {}
foreach name $endpoints {
  set starts [lmap pin [get_fanin -to [get_pins $name] -startpoints_only -flat] { get_full_name $pin }]
  set outside 0
  foreach start $starts {
    if {$start ni $input_ports} { incr outside }
  }
  if {[llength $starts] && !$outside} {
    incr from_ports
  } else {
    lappend unexplained $name
  }
}
set classes "ports $from_ports, unexplained [llength $unexplained]"

set line [format "%-13s %-3s setup %8s  hold %8s  boundary setup %8s  hold %8s  unconstrained %d (%s)  unannotated %d  partial %d" \
  $mode $corner $setup $hold [dict get $crossing setup] [dict get $crossing hold] $unconstrained $classes $unannotated $partial]
puts $line
puts $summary $line
close $summary

if {$unannotated} { fail "$mode $corner: $unannotated loaded drivers have no parasitics; see $out/annotation.rpt" }
if {$partial} { fail "$mode $corner: $partial drivers have parasitics in part; see $out/annotation.rpt" }
if {[llength $unexplained]} {
  fail "$mode $corner: [llength $unexplained] unconstrained endpoints of no known class, such as [lrange $unexplained 0 4]"
}
if {$failed} { fail "$mode $corner has negative slack; see $out" }
exit 0
