proc fail {message} {
  puts "changed paths: $message"
  exit 1
}

proc need {path} {
  if {![file isfile $path] || [file size $path] == 0} { fail "missing input $path" }
  return $path
}

set mode $::env(CHANGED_MODE)
set corner $::env(CHANGED_CORNER)
set out $::env(CHANGED_OUT)
file mkdir $out

# the top with the partitions by their views of the corner
suppress_msg 1212
foreach lib $::env(CHANGED_LIBS) { read_liberty [need $lib] }
read_verilog [need $::env(CHANGED_NETLIST)]
link_design $::env(CHANGED_TOP)
read_spef [need $::env(CHANGED_SPEF)]

set ::clock_tree_built 1
read_sdc [need $::env(CHANGED_SDC)]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# every path of the change passes one of its new nets
set nets [get_nets -quiet $::env(CHANGED_NETS)]
if {![llength $nets]} { fail "no net matches $::env(CHANGED_NETS)" }

set line [format "%-13s %-3s" $mode $corner]
foreach min_max {max min} label {setup hold} {
  set ends [find_timing_paths -path_delay $min_max -through $nets -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $ends]} { fail "$mode $corner: no $label path through the changed nets" }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[$end slack] < [$worst slack]} { set worst $end }
  }
  set clocks [lsort -unique [lmap end $ends { expr {[$end target_clk] eq "NULL" ? "none" : [get_property [$end target_clk] name]} }]]
  append line [format "  %s %8.1f ps (%d ends, %s, worst at %s)" $label [expr {[$worst slack] * 1e12}] \
    [llength $ends] [join $clocks /] [get_full_name [[$worst vertex] pin]]]
  report_checks -path_delay $min_max -through $nets -group_path_count 20 -format end > $out/$label.rpt
  report_checks -path_delay $min_max -through $nets -fields {slew cap fanout} -digits 1 >> $out/$label.rpt
}
puts "changed paths: $line"
set file [open $out/summary.txt w]
puts $file $line
close $file
