proc fail {message} {
  puts "clock insertion: $message"
  exit 1
}

source [file join [file dirname [info script]] flat_design.tcl]

# the sign-off's helpers give each register's arrival midway between early and late
if {[info commands ::clock_arrival::sinks] eq ""} { fail "the SDC did not load the clock arrival helpers" }

# register clock pins of every clock, by instance
set arrivals {}
set clock_pin {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set found [::clock_arrival::sinks $clock]
  if {[dict size $found] != 1} { fail "$clock has arrivals at [dict size $found] corners, not one" }
  dict for {pin latency} [lindex $found 1] {
    dict set arrivals $clock $pin $latency
    dict set clock_pin [get_full_name [$pin instance]] $pin
  }
}
if {![dict size $arrivals]} { fail "no register has a clock arrival" }

# the top's registers that capture from an input or launch to an output, on the mode's paths that count
# from a clock, as the sign-off's clocks check counts them. Resets and other inputs that are bounded only by a
# maximum delay are no port paths here, nor is a path into a scan input whose enable the mode holds at 0
set partition_names [lmap partition $partitions { get_full_name $partition }]
set port_registers {}
foreach min_max {max min} {
  set ends [concat \
    [find_timing_paths -from [all_inputs -no_clocks] -path_delay $min_max -group_path_count 1000000 -endpoint_path_count 1] \
    [find_timing_paths -to [all_outputs] -path_delay $min_max -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint]]
  foreach end $ends {
    if {[$end source_clk] eq "NULL"} continue
    set end_pin [[$end vertex] pin]
    if {[regexp {^(.*)/SI$} [get_full_name $end_pin] -> flop]} {
      set enable [sta::find_pin $flop/SE]
      if {$enable ne "NULL" && [sta::pin_sim_logic_value $enable] eq "0"} continue
    }
    foreach pin [list $end_pin [$end startpoint]] {
      set name [get_full_name [$pin instance]]
      if {[lindex [split $name /] 0] in $partition_names} continue
      if {[dict exists $clock_pin $name]} { dict set port_registers [dict get $clock_pin $name] 1 }
    }
  }
}
if {![dict size $port_registers]} { fail "no register lies on a port path" }

# top, partitions and port registers of each clock
set summary [open $out/insertion.txt w]
dict for {clock pins} $arrivals {
  set groups {top {} partitions {} ports {}}
  dict for {pin latency} $pins {
    set level top
    if {[lindex [split [get_full_name $pin] /] 0] in $partition_names} { set level partitions }
    dict lappend groups $level $latency
    if {[dict exists $port_registers $pin]} { dict lappend groups ports $latency }
  }
  dict for {group values} $groups {
    if {![llength $values]} continue
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set line [format "%-13s %-3s %-9s %-11s %6d %8.1f %8.1f %8.1f %8.1f" \
      $mode $corner $clock $group [llength $values] $low $mean $high [expr {$high - $low}]]
    puts $line
    puts $summary $line
  }
}
close $summary
exit 0
