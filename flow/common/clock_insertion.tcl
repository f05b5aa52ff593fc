proc fail {message} {
  puts "clock insertion: $message"
  exit 1
}

proc held_scan_input {pin} {
  if {![regexp {^(.*)/SI$} [get_full_name $pin] -> flop]} { return 0 }
  set enable [sta::find_pin $flop/SE]
  expr {$enable ne "NULL" && [sta::pin_sim_logic_value $enable] eq "0"}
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
    if {[held_scan_input $end_pin]} continue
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

# tree depth: cells from the clock's port to each of the top's register clock pins
# Buffers, inverters and clock gates count as stages. The trace stops at the partitions' pins, whose own
# trees the partitions' rows above measure by arrival.
set cell_stages {BUF* INV* CKINV* ICG*}
set summary [open $out/depth.txt w]
foreach clock [dict keys $arrivals] {
  set registers {}
  foreach pin [dict keys [dict get $arrivals $clock]] {
    set name [get_full_name $pin]
    if {[lindex [split $name /] 0] ni $partition_names} { dict set registers $name 1 }
  }
  set depths {}
  set queue {}
  foreach source [get_property [lindex [get_clocks $clock] 0] sources] {
    set net [get_nets -quiet -of_objects $source]
    if {![llength $net]} { fail "the source [get_full_name $source] of $clock has no net" }
    lappend queue [list $net 0]
  }
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net stage
    set queue [lrange $queue 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      if {[dict exists $seen $name] || [lindex [split $name /] 0] in $partition_names} continue
      dict set seen $name 1
      if {[dict exists $registers $name]} {
        lappend depths $stage
        continue
      }
      set cell [get_cells -of_objects $load]
      set ref [get_property $cell ref_name]
      if {![llength [lmap pattern $cell_stages { expr {[string match $pattern $ref] ? 1 : [continue]} }]]} continue
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {[llength $next]} { lappend queue [list $next [expr {$stage + 1}]] }
      }
    }
  }
  if {[llength $depths] != [dict size $registers]} {
    fail "$clock reaches [llength $depths] of the top's [dict size $registers] registers through buffers, inverters and gates"
  }
  set line [format "%-13s %-3s %-9s %-11s %6d %6d %6d" $mode $corner $clock top [llength $depths] \
    [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
  puts $line
  puts $summary $line
}
close $summary

# memories, with the registers of their clock on their input and output paths
# The session reads no LEF, so the helpers take a memory's clk pin for a register's and the groups above
# count the memories. Memories are left out of each other's launching and capturing registers.
set memories [lsort -index 0 [lmap cell [get_cells -hierarchical -filter is_memory *] { list [get_full_name $cell] $cell }]]
if {![llength $memories]} { fail "no memory in $top" }
set memory_names [lmap memory $memories { lindex $memory 0 }]
set path_limit 1000
set summary [open $out/memories.txt w]
foreach memory $memories {
  lassign $memory name cell
  set level top
  if {[lindex [split $name /] 0] in $partition_names} { set level partitions }

  # clock pin arrival, midway between early and late of the rising edge
  set clock_pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  if {[llength $clock_pins] != 1} { fail "$name has [llength $clock_pins] clock pins, not one" }
  set clock_pin_name [get_full_name $clock_pins]
  with_output_to_variable report { report_arrival -digits 6 $clock_pins }
  set rising [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $report]
  if {[llength $rising] != 4} { fail "$clock_pin_name has [expr {[llength $rising] / 4}] rising clock arrivals, not one" }
  lassign $rising -> clock early late
  set clock_object [lindex [get_clocks $clock] 0]
  set latency [expr {($early + $late) / 2 - [sta::time_sta_ui [lindex [$clock_object waveform] 0]]}]
  if {![dict exists $arrivals $clock]} { fail "$clock reaches $clock_pin_name but no register" }
  set clock_arrivals [dict get $arrivals $clock]

  # launching and capturing registers
  set data_inputs [lmap pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_full_name $pin] eq $clock_pin_name} continue
    set pin
  }]
  set launch {}
  set capture {}
  foreach min_max {max min} {
    set per_input {}
    foreach end [find_timing_paths -to $data_inputs -path_delay $min_max -group_path_count 1000000 \
                   -endpoint_path_count $path_limit -unique_paths_to_endpoint] {
      set input [get_full_name [[$end vertex] pin]]
      dict incr per_input $input
      if {[dict get $per_input $input] >= $path_limit} { fail "$input has $path_limit paths or more, so some registers may be missed" }
      if {[$end source_clk] eq "NULL"} continue
      set start [get_full_name [[$end startpoint] instance]]
      if {$start in $memory_names || ![dict exists $clock_pin $start]} continue
      set pin [dict get $clock_pin $start]
      if {[dict exists $clock_arrivals $pin]} { dict set launch $pin [dict get $clock_arrivals $pin] }
    }
    foreach end [find_timing_paths -from $cell -path_delay $min_max -group_path_count 1000000 -endpoint_path_count 1] {
      set end_pin [[$end vertex] pin]
      if {[held_scan_input $end_pin]} continue
      set finish [get_full_name [$end_pin instance]]
      if {$finish in $memory_names || ![dict exists $clock_pin $finish]} continue
      set pin [dict get $clock_pin $finish]
      if {[dict exists $clock_arrivals $pin]} { dict set capture $pin [dict get $clock_arrivals $pin] }
    }
  }
  if {![dict size $launch]} { fail "no register of $clock launches into $name" }
  if {![dict size $capture]} { fail "no register of $clock captures from $name" }

  set line [format "%-13s %-3s %-9s %-11s %-52s %8.1f %6d %8.1f %6d %8.1f" $mode $corner $clock $level $name $latency \
    [dict size $launch] [expr {[tcl::mathop::+ {*}[dict values $launch]] / [dict size $launch]}] \
    [dict size $capture] [expr {[tcl::mathop::+ {*}[dict values $capture]] / [dict size $capture]}]]
  puts $line
  puts $summary $line
}
close $summary
exit 0
