proc fail {message} {
  puts "boundary hold: $message"
  exit 1
}

proc slack_ps {paths} {
  if {![llength $paths]} { return none }
  format %.2f [expr {[[lindex $paths 0] slack] * 1e12}]
}

# delay of the top's own hold buffers on a flat path ahead of the partition's pin
proc top_hold_ps {paths instance} {
  if {![llength $paths]} { return 0.00 }
  set delay 0.0
  set previous ""
  foreach point [[lindex $paths 0] points] {
    set name [get_full_name [$point pin]]
    if {[string match $instance/* $name]} break
    if {[regexp {^hold[0-9]+/Y$} $name] && $previous ne ""} {
      set delay [expr {$delay + [$point arrival] - $previous}]
    }
    set previous [$point arrival]
  }
  format %.2f [expr {$delay * 1e12}]
}

set view $::env(BOUNDARY_VIEW)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)

# the design as each view sees it: the partition alone, the top with the partitions' views, or flat
if {$view eq "flat"} {
  source [file join [file dirname [info script]] flat_design.tcl]
  read_spef $top_spef
} else {
  file mkdir $out
  suppress_msg 1212
  foreach lib [concat $::env(FLAT_LIBS) $::env(FLAT_MEMORY_LIBS)] { read_liberty $lib }
  read_verilog $::env(BOUNDARY_NETLIST)
  link_design $::env(BOUNDARY_DESIGN)
  read_spef $::env(BOUNDARY_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
}

# the top's ports are the top's own check, as in flat timing
if {$view ne "partition"} {
  set_false_path -from [all_inputs -no_clocks]
  set_false_path -to [all_outputs]
}

# boundary pins: the partition's ports alone, each partition's pins at the top, and the leaf pins
# on each port's net inside a partition when flat; clocks aside
set rows {}
if {$view eq "partition"} {
  foreach port [all_inputs -no_clocks] {
    if {[llength [get_property $port clocks]]} continue
    lappend rows [list - [get_full_name $port] in [slack_ps [find_timing_paths -path_delay min -from $port]] 0.00]
  }
  foreach port [all_outputs] {
    lappend rows [list - [get_full_name $port] out [slack_ps [find_timing_paths -path_delay min -to $port]] 0.00]
  }
} else {
  set partitions [get_cells -filter "ref_name == $::env(FLAT_PARTITION)" *]
  if {![llength $partitions]} { fail "no instance of $::env(FLAT_PARTITION)" }
  foreach partition $partitions {
    set instance [get_full_name $partition]
    foreach pin [get_pins -of_objects $partition] {
      set name [lindex [split [get_full_name $pin] /] end]
      set direction [get_property $pin direction]
      set through $pin
      if {$view eq "flat"} {
        set through [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]]]
        if {![llength $through]} continue
      }
      if {[llength [get_property [lindex $through 0] clocks]]} continue
      set paths [find_timing_paths -path_delay min -through $through]
      set top_hold 0.00
      if {$view eq "flat" && $direction eq "input"} { set top_hold [top_hold_ps $paths $instance] }
      lappend rows [list $instance $name [expr {$direction eq "input" ? "in" : "out"}] [slack_ps $paths] $top_hold]
    }
  }
}
if {![llength $rows]} { fail "no boundary pins found" }

set table [open $out/boundary_hold.tsv w]
foreach row $rows { puts $table [join $row \t] }
close $table
puts "boundary hold: $view $mode $corner, [llength $rows] pins, worst [lindex [lsort -real [lmap row $rows { if {[lindex $row 3] eq "none"} continue; lindex $row 3 }]] 0] ps"
exit 0
