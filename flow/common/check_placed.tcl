source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_STAGE).odb $::env(CHECK_STAGE).sdc

set failures 0
proc verdict {name problems} {
  if {[llength $problems]} {
    puts "FAIL  $name: [llength $problems]: [join [lrange $problems 0 4] {, }]"
    incr ::failures
  } else {
    puts "PASS  $name"
  }
}

# constraints that match nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command level_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [level_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "COMMAND $args" }
    return $found
  }]
}
foreach sdc $::env(CHECK_SDC) { read_sdc $sdc }
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command {}
  rename level_$command $command
}
verdict "constraints that match nothing" $unmatched

# unconstrained endpoints; a pin held by a tie cell has nothing to time
proc tied {block pin} {
  set iterm [$block findITerm [get_full_name $pin]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return 0 }
  foreach driver [[$iterm getNet] getITerms] {
    if {![$driver isOutputSignal]} continue
    set inputs [lmap mterm [[[$driver getInst] getMaster] getMTerms] {
      expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" ? $mterm : [continue]}
    }]
    if {![llength $inputs]} { return 1 }
  }
  return 0
}
set block [ord::get_db_block]
set unconstrained {}
foreach pin [sta::endpoints] {
  if {[get_property $pin slack_max] ne "INF"} continue
  if {[get_property $pin is_port] eq "0" && [get_property $pin direction] eq "output"} continue
  if {[tied $block $pin]} continue
  lappend unconstrained [get_full_name $pin]
}
verdict "unconstrained endpoints" $unconstrained

# macros inside the die, placed and apart
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set illegal {}
foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isPlaced]} { lappend illegal "[$macro getName] unplaced"; continue }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "[$macro getName] outside the die"
  }
  foreach other $macros {
    if {$other eq $macro || [$other getName] < [$macro getName]} continue
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      lappend illegal "[$macro getName] overlaps [$other getName]"
    }
  }
}
verdict "macros ([llength $macros])" $illegal

# supply pins of every instance on a supply net
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict "supply pins" $unconnected

if {$failures} { error "$failures of the placement checks failed" }
