set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]

# clock nets by depth below the port
set depth [dict create [$root getName] 0]
set leaves {}
set queue [list $root]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set level [dict get $depth [$net getName]]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      incr registers
      continue
    }
    set next [[$inst findITerm Y] getNet]
    if {$next eq "NULL" || [dict exists $depth [$next getName]]} continue
    dict set depth [$next getName] [expr {$level + 1}]
    lappend queue $next
  }
  if {$registers > 0 && $level > 0} { lappend leaves $net }
}
puts "clock: [llength $leaves] leaf nets, [dict size $depth] nets in all"

proc nearest_driver {nets x y} {
  set best ""
  set best_distance 0
  foreach net $nets {
    lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# memories on the leaf nearest their clock pin
# partitions on a buffer of their own, fed from high in the tree
# a partition's own tree already delays its registers, and its views count that into every arc; clocking it
# from a leaf would add the top's tree on top and turn each of its inputs into a hold repair
# The tap counts up from the leaves, since the builder's tree is 4 to 6 levels deep from run to run. Tapped
# 2 levels below the port in a tree of 4, the partitions were clocked so late against the top's registers
# that repair after the tree put 1,940 hold buffers on the paths into them, against 1,027 when tapped at 1.
set leaf_depth [tcl::mathfunc::max {*}[lmap net $leaves { dict get $depth [$net getName] }]]
set tap_depth [expr {max(1, $leaf_depth - $::env(TOP_PARTITION_CLOCK_LEVELS))}]
set upper {}
dict for {name level} $depth {
  if {$level == $tap_depth} { lappend upper [$block findNet $name] }
}
set held [open $::env(RESULTS_DIR)/macro_clock_pins.txt]
set count 0
set memory_count 0
foreach line [split [string trim [read $held]] \n] {
  lassign $line inst_name pin held_net
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} {
    # a memory's clock gate and a buffer of its own stand beside its pin, fed from the net that feeds
    # the nearest leaf, so that it is clocked with the registers; the pin's load on a leaf would slow
    # that leaf's edges at its registers, and on the gate itself the gate's own
    set leaf [[[nearest_driver $leaves $x $y] getFirstOutput] getInst]
    set feed [[$leaf findITerm A] getNet]
    for {set level 1} {$level < $::env(MEMORY_CLOCK_LEVELS)} {incr level} {
      set driver [$feed getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set feed [[[$driver getInst] findITerm A] getNet]
    }
    set gated [$block findNet $held_net]
    set gate [[$gated getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "$inst_name is clocked by [[$gate getMaster] getName], not by its clock gate"
    }
    [$gate findITerm CLK] connect $feed
    $gate setLocation [expr {$x - [ord::microns_to_dbu 8]}] $y
    $gate setPlacementStatus PLACED
    $gated setSigType CLOCK

    set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_memory$memory_count]
    set net [odb::dbNet_create $block clknet_memory$memory_count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {$x - [ord::microns_to_dbu 4]}] $y
    $buffer setPlacementStatus PLACED
    puts "clock: $inst_name/$pin on [$net getName], gated by [$gate getName]"
    incr memory_count
    continue
  }
  set source [nearest_driver $upper $x $y]
  set driver [[$source getFirstOutput] getInst]
  set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_partition$count]
  set net [odb::dbNet_create $block clknet_partition$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set die [$block getDieArea]
  set step [ord::microns_to_dbu 2]
  set by [expr {$y > ([$die yMax] / 2) ? $y - $step : $y + $step}]
  $buffer setLocation $x $by
  $buffer setPlacementStatus PLACED
  puts "clock: $inst_name/$pin on [$net getName], from [$source getName] at depth $tap_depth of $leaf_depth"
  incr count
}
close $held
global_connect

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# partition hold margin
# Paths into a partition end at its clock pin, and paths out of one at the clock pins of the top's
# registers and memories that its outputs reach. Those pins take the constraints' hold uncertainty of
# 10 ps plus the margin, since a pin's own uncertainty replaces its clock's. Other paths into the same
# registers get the margin too. The written SDC keeps it for the later repairs and the ECO, while the
# views and the sign-off read the constraints as committed.
set partitions [get_cells -filter "ref_name == $::env(PARTITION_MASTER)" *]
set margin_pins [get_pins -of_objects $partitions -filter "is_clock == 1"]
set partition_outputs [get_pins -of_objects $partitions -filter "direction == output"]
foreach end [get_fanout -from $partition_outputs -endpoints_only -flat] {
  if {[get_property $end is_port]} continue
  set cell [get_cells -of_objects $end]
  if {$cell in $partitions} continue
  lappend margin_pins {*}[get_pins -of_objects $cell -filter "is_clock == 1"]
}
set margin_pins [lsort -unique $margin_pins]
set_clock_uncertainty -hold [expr {10 + $::env(TOP_PARTITION_HOLD_MARGIN)}] $margin_pins
puts "clock: hold margin of $::env(TOP_PARTITION_HOLD_MARGIN) ps on [llength $margin_pins] clock pins"
estimate_parasitics -placement

# ring_clk delayed at its root to clk's mean arrival, over both corners
# In scan shift the tester drives clk and ring_clk from one waveform, and the ring's data and the chains pass
# from ring_clk into clk flip-flops. clk's tree inserts about twice ring_clk's, so without this delay hold repair
# pads every such crossing by the difference. The two clocks are asynchronous in every other mode.
set ring_port_net [[$block findBTerm ring_clk] getNet]
set ring_root [lindex [lmap iterm [$ring_port_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
lassign [[$ring_root getInst] getLocation] ring_x ring_y
set delay_master [[ord::get_db] findMaster $::env(TOP_RING_DELAY_CELL)]
proc ring_clk_gap {} {
  set slow [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival ring_clk slow]}]
  set fast [expr {[mean_clock_arrival clk fast] - [mean_clock_arrival ring_clk fast]}]
  list [expr {($slow + $fast) / 2}] $slow $fast
}
lassign [ring_clk_gap] gap
set step 0.0
set count 0
while {$count < $::env(TOP_RING_DELAY_MAX) && $gap > $step / 2} {
  set buffer [odb::dbInst_create $block $delay_master clkbuf_ring_delay$count]
  set net [odb::dbNet_create $block clknet_ring_delay$count]
  $net setSigType CLOCK
  foreach iterm [$ring_port_net getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $net }
  }
  [$buffer findITerm A] connect $ring_port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $ring_x [expr {$ring_y + ($count + 1) * [ord::microns_to_dbu 0.27]}]
  $buffer setPlacementStatus PLACED
  global_connect
  estimate_parasitics -placement
  set before $gap
  lassign [ring_clk_gap] gap
  set step [expr {$before - $gap}]
  incr count
}
lassign [ring_clk_gap] gap slow fast
puts [format "clock: ring_clk delayed by %d buffers, %.1f ps short of clk at SS, %.1f ps at FF" $count $slow $fast]
if {$gap < -$step} { error "ring_clk passed clk's mean arrival by [format %.1f [expr {-$gap}]] ps" }
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
