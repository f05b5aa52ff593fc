source [file join [file dirname [info script]] .. common clock_net.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock nets of clk below the port
set clock_nets {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set next [[$inst findITerm Y] getNet]
    if {$next eq "NULL" || [$next getName] in $clock_nets} continue
    lappend clock_nets [$next getName]
    lappend queue $next
  }
}
set trunk_nets [lsearch -all -inline $clock_nets clknet_trunk_*]
puts "clock: [llength $clock_nets] nets below the port, [llength $trunk_nets] of them in the trunk"

# macros on buffers of their own
# a memory's clock gate and a buffer of its own stand beside its pin; the pin's load on a tree net would
# slow that net's edges at its registers, and on the gate itself the gate's own
set held [open $::env(RESULTS_DIR)/macro_clock_pins.txt]
set feeds {}
set memories {}
set count 0
set memory_count 0
foreach line [split [string trim [read $held]] \n] {
  lassign $line inst_name pin held_net
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} {
    set gated [$block findNet $held_net]
    set gate [[$gated getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "$inst_name is clocked by [[$gate getMaster] getName], not by its clock gate"
    }
    # the gate hangs on the nearest tap beside the builder's first buffers, so that gate and buffer stand
    # where the builder's two levels stand for the registers
    set nearest ""
    foreach name [lsearch -all -inline $trunk_nets clknet_trunk_tap*] {
      lassign [[[[$block findNet $name] getFirstOutput] getInst] getLocation] tap_x tap_y
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $name] }
    }
    [$gate findITerm CLK] connect [$block findNet [lindex $nearest 1]]
    $gate setLocation [expr {$x - [ord::microns_to_dbu 8]}] $y
    $gate setPlacementStatus PLACED
    $gated setSigType CLOCK

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_CLOCK_TAP_CELL)] clkbuf_memory$memory_count]
    set net [odb::dbNet_create $block clknet_memory$memory_count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {$x - [ord::microns_to_dbu 4]}] $y
    $buffer setPlacementStatus PLACED
    lappend memories [list $inst_name [$gate findITerm CLK]]
    puts "clock: $inst_name gated from [lindex $nearest 1]"
    incr memory_count
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_CLOCK_TAP_CELL)] clkbuf_partition$count]
  set net [odb::dbNet_create $block clknet_partition$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet clknet_trunk_west]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set die [$block getDieArea]
  set step [ord::microns_to_dbu 2]
  set by [expr {$y > ([$die yMax] / 2) ? $y - $step : $y + $step}]
  $buffer setLocation $x $by
  $buffer setPlacementStatus PLACED
  # a partition hangs on a branch of the channel, one buffer below the root as the halves are, so that the
  # top's registers and the partitions keep their relation when the taps are balanced later
  lappend feeds [list $inst_name [$buffer findITerm A] $x $by {clknet_trunk_west clknet_trunk_east} 1]
  incr count
}
close $held
global_connect

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# each partition's feed, by timing
# A partition is fed from the channel branch that clocks its registers nearest the top's registers that
# talk to it. Its views count
# its own tree into every arc, so its registers are clocked that much after its pin; the latency is read
# from the views at the pin's slew.
proc rising_arrival {pin corner} {
  with_output_to_variable report { report_arrival -scene $corner -digits 6 $pin }
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $report -> early late]} {
    error "no rising clk arrival at [get_full_name $pin] at $corner"
  }
  expr {($early + $late) / 2}
}

proc view_latency {lib slew} {
  set file [open $lib]
  set text [read $file]
  close $file
  set at [string first {pin("clk")} $text]
  set times {}
  foreach side {min max} {
    set pattern [format {%s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"} $side]
    if {$at < 0 || ![regexp -start $at $pattern $text -> template values]} {
      error "$lib gives no $side clock tree path at its clk pin"
    }
    if {![regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"} $template] $text -> index]} {
      error "$lib has no template $template"
    }
    set index [split $index ,]
    set values [split $values ,]
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $slew > [lindex $index $i+1]} {incr i} {}
    lassign [lrange $index $i $i+1] x0 x1
    lassign [lrange $values $i $i+1] y0 y1
    lappend times [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2}
}

# clock pins of the registers that launch into a macro or capture from it
proc talking_registers {cell} {
  set data_inputs [lmap pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    set pin
  }]
  set talking {}
  foreach end [concat [get_fanin -to $data_inputs -startpoints_only -flat] \
                 [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat]] {
    if {[get_property $end is_port]} continue
    set other [get_cells -of_objects $end]
    if {[get_property $other is_macro]} continue
    foreach pin [get_pins -of_objects $other -filter "is_clock == 1"] { dict set talking [get_full_name $pin] 1 }
  }
  return $talking
}

set corners {slow fast}
set view_libs [dict create slow $::env(PARTITION_SLOW_LIB) fast $::env(PARTITION_FAST_LIB)]
set register_arrivals [::clock_arrival::sinks clk]
estimate_parasitics -placement
foreach feed $feeds {
  lassign $feed inst_name input x y candidates partition
  set cell [get_cells $inst_name]
  set clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"]

  set talking [talking_registers $cell]
  set targets {}
  foreach corner $corners {
    set times [lmap {pin time} [dict get $register_arrivals $corner] {
      if {![dict exists $talking [get_full_name $pin]]} continue
      set time
    }]
    if {![llength $times]} { error "no register of clk talks to $inst_name" }
    dict set targets $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }

  # candidate branches
  set best ""
  foreach name $candidates {
    set net [$block findNet $name]
    lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set offsets {}
    foreach corner $corners {
      set arrival [rising_arrival $clock_pin $corner]
      if {$partition} {
        set slew [get_property $clock_pin slew_max]
        set arrival [expr {$arrival + [view_latency [dict get $view_libs $corner] $slew]}]
      }
      lappend offsets [expr {$arrival - [dict get $targets $corner]}]
    }
    set cost [tcl::mathop::+ {*}[lmap offset $offsets { expr {$offset * $offset} }]]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $offsets] }
  }
  if {$best eq ""} { error "no clock net of clk feeds $inst_name" }
  lassign $best cost net offsets
  $input disconnect
  $input connect $net
  puts [format "clock: %s fed from %s, %+.1f ps from its %d registers at SS, %+.1f ps at FF" $inst_name [$net getName] \
    [lindex $offsets 0] [dict size $talking] [lindex $offsets 1]]
}

proc partition_margins {clk_setup_uncertainty} {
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

  # partition setup margin
  # The partitions' clock pins take the constraints' setup uncertainty plus the margin, so that the paths
  # into them from the top's ports, rst_n above all, keep it in hand for the sign-off's extraction.
  set_clock_uncertainty -setup [expr {$clk_setup_uncertainty + $::env(TOP_PARTITION_SETUP_MARGIN)}] \
    [get_pins -of_objects $partitions -filter "is_clock == 1"]
  puts "clock: setup margin of $::env(TOP_PARTITION_SETUP_MARGIN) ps on the partitions' clock pins"
}
partition_margins $clk_setup_uncertainty
# the gates and buffers beside the macros legalized before any global route, which would otherwise
# reach them where they were dropped, over the partitions
detailed_placement

# clock wires on global routes
# The trunk runs on M6 and M7 and the trees below the taps on M2 and M3, which no single wire value for
# clock nets estimates. On placement estimates clk came 70 ps later and ring_clk 30 ps earlier than on
# the global routes that the later stages time, so ring_clk's root delay was 100 ps off and repair after
# global routing added 1,247 hold buffers (a trial build). Every clock choice below is timed on global
# routes, which follow each edit incrementally.
set_routing_layers -signal $::env(TOP_CLOCK_ESTIMATE_LAYERS) -clock $::env(TOP_CLOCK_ROUTING_LAYERS)
global_route
global_route -start_incremental
proc estimate_on_routes {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}

estimate_on_routes

# taps balanced on global routes
# The trunk's own arrival at each tap's output is brought to the latest tap's by buffers ahead of the tap,
# while the gap, averaged over SS and FF, is over the margin. The trunk stands at points that the
# floorplan fixes, so two builds from different placements add the same buffers. Balanced on the mean of
# each tap's registers instead, the buffers followed the placement, and two trial builds differed by a
# buffer at four taps and at one memory (up to 23.9 ps at SS). The memories' gates hang on their taps
# beside the builder's first buffers, and their offsets from the registers that write and read them are
# reported, not balanced.
set groups {}
foreach name [lsort -dictionary [lsearch -all -inline $trunk_nets clknet_trunk_tap*]] {
  set net [$block findNet $name]
  set tap [[$net getFirstOutput] getInst]
  dict set groups $name [list tap [$tap findITerm A] [$tap getName]/Y]
}
foreach memory $memories {
  lassign $memory inst_name gate_clock
  set cell [get_cells $inst_name]
  dict set groups $inst_name [list memory $gate_clock [dict keys [talking_registers $cell]]]
}

proc group_arrivals {groups {targets {}}} {
  set arrivals [::clock_arrival::sinks clk]
  set result {}
  foreach corner {slow fast} {
    set times {}
    dict for {pin time} [dict get $arrivals $corner] { dict set times [get_full_name $pin] $time }
    set latest ""
    dict for {name group} $groups {
      lassign $group kind input pins
      if {$kind eq "tap"} {
        set arrival [rising_arrival [get_pins $pins] $corner]
        dict set result $name $corner [list $arrival $arrival]
        if {$latest eq "" || $arrival > $latest} { set latest $arrival }
        continue
      }
      set values [lmap pin $pins { if {[dict exists $times $pin]} { dict get $times $pin } else continue }]
      if {![llength $values]} { error "no register arrival for the clock group $name" }
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set pin [get_pins -of_objects [get_cells $name] -filter "is_clock == 1"]
      dict set result $name $corner [list [rising_arrival $pin $corner] $mean]
    }
    if {[dict exists $targets $corner]} { set latest [dict get $targets $corner] }
    dict for {name group} $groups {
      if {[lindex $group 0] eq "tap"} { dict set result $name $corner [list [lindex [dict get $result $name $corner] 0] $latest] }
    }
    dict set result target $corner $latest
  }
  return $result
}

set pad_master [[ord::get_db] findMaster $::env(TOP_CLOCK_PAD_CELL)]
set pad_count 0
set targets [dict get [group_arrivals $groups] target]
puts [format "clock: taps balanced to %.1f ps at SS and %.1f ps at FF" [dict get $targets slow] [dict get $targets fast]]
for {set round 0} {$round < $::env(TOP_CLOCK_PAD_ROUNDS)} {incr round} {
  set arrivals [group_arrivals $groups $targets]
  set padded 0
  dict for {name group} $groups {
    if {[lindex $group 0] ne "tap"} continue
    set gaps [lmap corner {slow fast} { expr {[lindex [dict get $arrivals $name $corner] 1] - [lindex [dict get $arrivals $name $corner] 0]} }]
    if {[tcl::mathop::+ {*}$gaps] / 2 <= $::env(TOP_CLOCK_PAD_MARGIN)} continue
    set input [lindex $group 1]
    set source [$input getNet]
    set pad [odb::dbInst_create $block $pad_master clkbuf_pad$pad_count]
    set net [odb::dbNet_create $block clknet_pad$pad_count]
    $net setSigType CLOCK
    [$pad findITerm A] connect $source
    [$pad findITerm Y] connect $net
    $input disconnect
    $input connect $net
    lassign [[$input getInst] getLocation] pad_x pad_y
    $pad setLocation [expr {$pad_x - [ord::microns_to_dbu 1]}] $pad_y
    $pad setPlacementStatus PLACED
    incr pad_count
    incr padded
  }
  puts "clock: balance round $round, $padded buffers added"
  if {!$padded} break
  global_connect
  estimate_on_routes
}
set arrivals [group_arrivals $groups $targets]
dict for {name group} $groups {
  puts [format "clock: %s %+.1f ps from its target at SS, %+.1f ps at FF" $name \
    [expr {[lindex [dict get $arrivals $name slow] 0] - [lindex [dict get $arrivals $name slow] 1]}] \
    [expr {[lindex [dict get $arrivals $name fast] 0] - [lindex [dict get $arrivals $name fast] 1]}]]
}
puts "clock: $pad_count balancing buffers"

# ring_clk delayed at its root to TOP_RING_LEAD ps before clk's mean arrival, over both corners
# In scan shift the tester drives clk and ring_clk from one waveform, and the ring's data and the chains pass
# from ring_clk into clk flip-flops, while the ring's snapshot registers take the core's status from clk
# flip-flops. clk's tree inserts about twice ring_clk's, so without this delay hold repair pads every
# crossing from ring_clk by the difference. The two clocks are asynchronous in every other mode.
set ring_port_net [clock_net $block ring_clk]
set ring_root [lindex [lmap iterm [$ring_port_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
lassign [[$ring_root getInst] getLocation] ring_x ring_y
set delay_master [[ord::get_db] findMaster $::env(TOP_RING_DELAY_CELL)]
proc ring_clk_gap {} {
  set slow [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival ring_clk slow] - $::env(TOP_RING_LEAD)}]
  set fast [expr {[mean_clock_arrival clk fast] - [mean_clock_arrival ring_clk fast] - $::env(TOP_RING_LEAD)}]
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
  estimate_on_routes
  set before $gap
  lassign [ring_clk_gap] gap
  set step [expr {$before - $gap}]
  incr count
}
lassign [ring_clk_gap] gap slow fast
puts [format "clock: ring_clk delayed by %d buffers, %.1f ps short of its target at SS, %.1f ps at FF" $count $slow $fast]
# with no buffer added the two may already meet within a few ps either way
if {$gap < -max($step, 5.0)} { error "ring_clk passed its target by [format %.1f [expr {-$gap}]] ps" }
global_route -end_incremental
estimate_parasitics -global_routing

# port budgets against the balanced tree
# The constraints count port budgets from the register nearest the mean arrival, which they find when read.
# Read only before the pads and ring_clk's delay, they kept u_reorder.port_wdata[237], which trial t6's
# final layout clocks at 309.3 ps late at SS, where the sign-off took a register at 325.4 ps. The repairs
# then saw every input path from a port 16 ps better in setup and 16 ps worse in hold than the sign-off,
# which read setup from s_axis_smp_tvalid and rst_n up to 2 ps short. They are read again here, on the
# balanced tree, and the partitions' margins given again.
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
partition_margins $clk_setup_uncertainty
report_worst_slack -max
report_worst_slack -min
source [file join [file dirname [info script]] .. common hold_cells.tcl]

# the symbol port's ready
# m_axis_sym_tready reaches every symbol register's enable, and at FF those registers stand on a tap that
# the balance leaves late there, so each of them misses hold by a few ps. The repair delays each register
# apart (55 cells in eq_top 39, 33 when its tree stage was repeated), where one delay after the port's
# input buffer serves them all. The repairs may not take it out.
set ready_net [get_nets -of_objects [get_ports m_axis_sym_tready]]
set ready_loads [get_pins -of_objects $ready_net -filter "direction == input"]
if {[llength $ready_loads] != 1} { error "m_axis_sym_tready drives [llength $ready_loads] pins, not its input buffer alone" }
set ready_buffer [get_cells -of_objects $ready_loads]
if {![string match BUF* [get_property $ready_buffer ref_name]]} { error "m_axis_sym_tready's first cell is no buffer" }
set ready_delay [insert_buffer -buffer_cell $::env(TOP_READY_DELAY_CELL) \
  -net [get_full_name [get_nets -of_objects [get_pins -of_objects $ready_buffer -filter "direction == output"]]] \
  -buffer_name hold -net_name m_axis_sym_tready_delayed]
set ready_inst [[ord::get_db_block] findInst [get_full_name $ready_delay]]
$ready_inst setSourceType TIMING
set_dont_touch $ready_delay
puts "clock: [get_full_name $ready_delay] delays m_axis_sym_tready after [get_full_name $ready_buffer]"
detailed_placement

source $::env(ROUTER_HOLD_TCL)
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
