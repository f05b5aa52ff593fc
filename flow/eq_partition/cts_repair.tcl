set block [ord::get_db_block]

# each memory's clock gate and a buffer of its own stand beside its clock pin, fed from
# the net that feeds the nearest leaf of the ungated register tree, so that the memory is
# clocked with the registers that it talks to; a leaf behind another clock gate would
# stop the memory with it, and the pin's load on the gate itself slows its edges
proc ungated {block net} {
  set root [[$block findBTerm clk] getNet]
  while {$net ne $root} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && [$net getName] ni $leaves && [ungated $block $net]} {
    lappend leaves [$net getName]
  }
}

set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set reach [ord::microns_to_dbu 4]
set count 0
foreach memory $::memory_clocks {
  lassign $memory inst root
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found px py
  set best ""
  foreach name $leaves {
    set driver [[$block findNet $name] getFirstOutput]
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }

  set leaf [$best getInst]
  set feed [[$leaf findITerm A] getNet]
  for {set level 1} {$level < $::env(MEMORY_CLOCK_LEVELS)} {incr level} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  set step [expr {$px < $middle ? $reach : -$reach}]

  # the memory's own clock gate moves beside it, on the same feed, and drives the buffer
  set gate [[$root getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "[$inst getName] is clocked by [[$gate getMaster] getName], not by its clock gate"
  }
  [$gate findITerm CLK] connect $feed
  $gate setLocation [expr {$px + 2 * $step}] $py
  $gate setPlacementStatus PLACED

  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_memory$count]
  set net [odb::dbNet_create $block clknet_memory$count]
  $net setSigType CLOCK
  $root setSigType CLOCK
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$px + $step}] $py
  $buffer setPlacementStatus PLACED
  puts "[$inst getName] clocked by [$gate getName] beside [$leaf getName]"
  incr count
}
global_connect

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]

# port hold margin
# The inputs' earliest arrival moves earlier by the margin, so that only paths from the ports are
# repaired beyond the constraints. The written SDC keeps it for the repair after global routing,
# while the views and the sign-off read the constraints as committed.
# The scan inputs keep the constraints' own minimum, because the top drives them from its chains
# and lockup latches and scan_mode is held constant in every mode that the sign-off times.
set inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {$name ne "rst_n" && ![string match scan_* $name]} { lappend inputs $name }
}
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::env(PORT_HOLD_MARGIN)}] [get_ports $inputs]
estimate_parasitics -placement

source $::env(HOLD_CELLS_TCL)
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
