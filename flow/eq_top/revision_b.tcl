source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_base.odb 6_base.sdc

set block [ord::get_db_block]
set report_dir $::env(REPORTS_DIR)

proc fail {message} {
  puts "revision b: $message"
  exit 1
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  return $nets
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  lsort $pins
}

proc find_iterm {block pin} {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { fail "no cell [string range $pin 0 [expr {$slash - 1}]]" }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} { fail "no pin $pin" }
  return $iterm
}

# spares are dont_touch, so that no repair takes them; the flag is lifted only for the change
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  set old_held [expr {$old ne "NULL" && [$old isDoNotTouch]}]
  if {$old_held} { $old setDoNotTouch 0 }
  $iterm disconnect
  $iterm connect $net
  if {$old_held} { $old setDoNotTouch 1 }
  $inst setDoNotTouch $held
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the patch, comments left out
set file [open $::env(PATCH_FILE)]
set patch {}
foreach line [split [read $file] \n] {
  if {![regexp {^\s*#} $line]} { append patch $line \n }
}
close $file

# every cell and the pins of every net before the change
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set wiring [dict create]
foreach net [signal_nets $block] { dict set wiring [$net getName] [net_pins $net] }

# free spares: every signal input on a spare tie net and the output open
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare*_low* [$net getName]]} { return 0 }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# base nets of the inputs; a register's data pin stands for its net before the change
proc source_net {block pin outputs} {
  if {[string index $pin 0] eq "@"} {
    set name [string range $pin 1 end]
    if {![dict exists $outputs $name]} { fail "input @$name comes before its entry" }
    return [dict get $outputs $name]
  }
  set net [[find_iterm $block $pin] getNet]
  if {$net eq "NULL"} { fail "pin $pin has no net" }
  return $net
}

set used {}
set spares [dict create]
set outputs [dict create]
set table [open $report_dir/revision_b_patch.txt w]
dict for {name entry} $patch {
  set master [dict get $entry master]
  set target [dict get $entry target]

  # the place that the spare serves: the target register and the cells of its inputs
  set points {}
  if {$target ne ""} {
    lappend points [center [[find_iterm $block $target] getInst]]
  }
  set nets [dict create]
  foreach {pin source} [dict get $entry inputs] {
    set net [source_net $block $source $outputs]
    dict set nets $pin $net
    if {[string index $source 0] eq "@"} {
      lappend points [center [dict get $spares [string range $source 1 end]]]
    } else {
      lappend points [center [[find_iterm $block $source] getInst]]
    }
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0] / double([llength $points])}]
    set y [expr {$y + [lindex $point 1] / double([llength $points])}]
  }

  # nearest free spare of the master, unless the entry names one
  set best ""
  set best_distance 0
  set candidates [$block getInsts]
  if {[dict exists $entry spare]} {
    set candidates [$block findInst [dict get $entry spare]]
    if {$candidates eq "NULL"} { fail "no spare [dict get $entry spare] for $name" }
  }
  foreach inst $candidates {
    if {![string match spare* [$inst getName]] || [lsearch -exact $used [$inst getName]] >= 0} continue
    if {![string match ${master}_* [[$inst getMaster] getName]] || ![spare_free $inst]} continue
    lassign [center $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { fail "no free spare $master for $name" }
  lappend used [$best getName]
  dict set spares $name $best

  # inputs from the base nets, output on a net of its own
  dict for {pin net} $nets {
    set iterm [$best findITerm $pin]
    if {$iterm eq "NULL"} { fail "[$best getName] has no pin $pin" }
    reconnect $iterm $net
  }
  set output_net [odb::dbNet_create $block revision_b_$name]
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} { reconnect $iterm $output_net }
  }
  dict set outputs $name $output_net
  if {$target ne ""} {
    reconnect [find_iterm $block $target] $output_net
  }
  puts $table [join [list $name [$best getName] [[$best getMaster] getName] [dict get $entry function]] \t]
  puts "revision b: $name on [$best getName] ([[$best getMaster] getName]), [format %.1f [expr {$best_distance / 1000.0}]] um from its place"
}
close $table

# no base cell changes
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} { fail "new cell $name" }
  if {[dict get $cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    fail "cell $name changed"
  }
}
if {[llength [$block getInsts]] != [dict size $cells]} { fail "cells were removed" }

# Nets that lost a pin lose their wires, which would meet that pin, and nets that only gained pins
# keep theirs, so that the router adds the new branches alone.
set touched {}
set rerouted {}
foreach net [signal_nets $block] {
  set name [$net getName]
  if {[dict exists $wiring $name]} {
    set before [dict get $wiring $name]
    set after [net_pins $net]
    if {$before eq $after} continue
    set lost 0
    foreach pin $before {
      if {[lsearch -exact $after $pin] < 0} { set lost 1 }
    }
  } else {
    set lost 1
  }
  lappend touched $net
  if {$lost} {
    lappend rerouted $name
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
puts "revision b: [llength $touched] nets changed, [llength $rerouted] routed anew: [lsort $rerouted]"
set file [open $report_dir/revision_b_nets.txt w]
foreach net $touched { puts $file "[$net getName] [expr {[lsearch -exact $rerouted [$net getName]] >= 0 ? "anew" : "branch"}]" }
close $file

# shapes of a net's wire outside the layers that the change may use: M1 for the pins, the routing
# layers, and the vias between them
proc layer_level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
set high [lindex [split $::env(REVISION_B_LAYERS) -] end]
set lowest 1
set highest [layer_level $high]
proc outside_shapes {wire lowest highest} {
  set found {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set levels [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
      set name [$via getName]
    } else {
      set levels [list [[$shape getTechLayer] getRoutingLevel]]
      set name [[$shape getTechLayer] getName]
    }
    foreach level $levels {
      if {$level < $lowest || $level > $highest} {
        lappend found [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        break
      }
    }
  }
  lsort $found
}
set upper [dict create]
foreach net $touched {
  if {[$net getWire] ne "NULL"} { dict set upper [$net getName] [outside_shapes [$net getWire] $lowest $highest] }
}

# The router moves wires of other nets to make way. Every other net is held as special wiring of the
# same shapes while the change is routed, and gets its own wire back after it.
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [signal_nets $block] {
  if {[lsearch -exact $touched $net] >= 0 || [$net getWire] eq "NULL"} continue
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire $swire]
}
puts "revision b: [llength $held] nets held"

# the change keeps to the layers that it may use; nets that only gain a branch keep their own layers,
# since the router would route them anew to put them there
set_routing_layers -signal $::env(REVISION_B_LAYERS)
set anew {}
foreach name $rerouted {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] > 1} { lappend anew $net }
}
set revision_drc $report_dir/revision_b_drc.rpt
source $::env(REVISION_ROUTE_TCL)

# the held nets get their wires back
foreach item $held {
  lassign $item net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}
global_connect

# every held net has its own wire again, and the changed nets kept to the layers above
foreach item $held {
  lassign $item net wire
  if {[$net getWire] ne $wire || [$net isSpecial]} { fail "[$net getName] did not get its wire back" }
}
foreach net $touched {
  if {[$net getWire] eq "NULL"} continue
  set before [expr {[dict exists $upper [$net getName]] ? [dict get $upper [$net getName]] : {}}]
  set after [outside_shapes [$net getWire] $lowest $highest]
  if {$after ne $before} {
    set new [lmap item $after { expr {$item in $before ? [continue] : $item} }]
    set gone [lmap item $before { expr {$item in $after ? [continue] : $item} }]
    fail "[$net getName] changed outside M1 to $high: new [lrange $new 0 2], gone [lrange $gone 0 2]"
  }
}

if {![file exists $report_dir/revision_b_drc.rpt] || [file size $report_dir/revision_b_drc.rpt]} {
  fail "routing violations or no report; see $report_dir/revision_b_drc.rpt"
}
set ::env(ROUTE_CHECK_REPORT) $report_dir/revision_b_check.rpt
source $::env(ROUTE_CHECK_TCL)

write_db $::env(REVISION_B_DB)
puts "revision b: [llength $used] spare cells, [llength $touched] nets changed"
