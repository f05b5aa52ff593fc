set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# vertical channel
set west 0
set east [[$block getDieArea] xMax]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} continue
  lappend partitions $inst
  set box [$inst getBBox]
  if {[$box xMin] == [[$block getDieArea] xMin]} {
    set west [expr {max($west, [$box xMax])}]
  } else {
    set east [expr {min($east, [$box xMin])}]
  }
}
set bottom [tcl::mathfunc::min {*}[lmap inst $partitions { [$inst getBBox] yMin }]]

# halos cut at the channel
# The grid builder keeps its straps out of every halo and refuses rows inside one. The channel sides lose
# theirs, so that the foot rows get rails and the channel a strap of each supply down to them. No other
# row stands in the channel, so nothing else is placed there. The grid builder also refused the foot rows
# while the west column kept its halo at the die's west edge, where a halo holds nothing, so that side
# loses it too.
foreach inst $partitions {
  set halo [$inst getHalo]
  set left [$halo xMin]
  set right [$halo xMax]
  set low [$halo yMin]
  set high [$halo yMax]
  odb::dbBox_destroy $halo
  if {[[$inst getBBox] xMax] == $west} {
    odb::dbBox_create $inst 0 $low 0 $high
  } else {
    odb::dbBox_create $inst 0 $low $right $high
  }
}

# foot rows
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set clearance [expr {round($::env(TOP_FOOT_CLEARANCE) * $dbu / $site_width) * $site_width}]
set foot_x [expr {$west + $clearance}]
set sites [expr {($east - $west - 2 * $clearance) / $site_width}]
set row_orients {R0 MX}
foreach existing [$block getRows] {
  if {[[$existing getBBox] yMin] == $bottom} { set row_orients [list [$existing getOrient] [expr {[$existing getOrient] eq "R0" ? "MX" : "R0"}]] }
}
set foot_rows {}
for {set index 0} {$index < $::env(TOP_FOOT_ROWS)} {incr index} {
  set y [expr {$bottom + $index * $row_height}]
  lappend foot_rows [odb::dbRow_create $block foot_row_$index $site $foot_x $y [lindex $row_orients [expr {$index % 2}]] \
    HORIZONTAL $sites $site_width]
}

# a well tap at the start of each foot row
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
foreach row $foot_rows {
  set tap [odb::dbInst_create $block $tap_master foot_tap_[lsearch -exact $foot_rows $row]]
  $tap setOrient [$row getOrient]
  $tap setLocation $foot_x [[$row getBBox] yMin]
  $tap setPlacementStatus FIRM
}
set cell_x [expr {$foot_x + [$tap_master getWidth]}]
set cell_sites [expr {$sites - [$tap_master getWidth] / $site_width}]

# a cell at each clock pin
# Each pin drives only its cell, whose output takes the port's loads. The port keeps its net, so that
# the netlist needs no assignment between the port and a net of another name. The cells stand on every second
# foot row, so that each output's via stack has a free row beside it.
set row_index 0
foreach {port master} $::env(TOP_CLOCK_PIN_CELLS) {
  set net [[$block findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  set load_net [odb::dbNet_create $block clknet_pin_$port]
  $load_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $load_net
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_pin_$port]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $load_net
  $net setSigType CLOCK
  set row [lindex $foot_rows $row_index]
  set width [[$inst getMaster] getWidth]
  set x [expr {$cell_x + (($cell_sites * $site_width - $width) / 2 / $site_width) * $site_width}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  puts [format "clock pins: %s drives %s (%s) at %.3f %.3f um" $port [$inst getName] $master \
    [expr {double($x) / $dbu}] [expr {double([[$row getBBox] yMin]) / $dbu}]]
  incr row_index 2
}

# a cell at each port of TOP_FOOT_PORT_CELLS, on the next free foot row
# rst_n's pin stands below the east column, 68 um east of the channel. Left to the port buffering, its cell
# stood in the central channel straight above the pin, at the end of 178 um of M7, and the sign-off's port
# driver took 86 ps into that run at SS (slew 161 ps) on the worst path of scan capture (trial p1). Here
# the port's net runs along the south strip to the channel (26 ps in trial q3), and the cell drives the
# run up the channel. The port's net is left alone by the port buffering and the repairs.
foreach {port master} $::env(TOP_FOOT_PORT_CELLS) {
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  set load_net [odb::dbNet_create $block footnet_pin_$port]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $load_net
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] footbuf_pin_$port]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $load_net
  set row [lindex $foot_rows $row_index]
  if {$row eq ""} { utl::error FLW 31 "no foot row left for $port's cell" }
  set width [[$inst getMaster] getWidth]
  set x [expr {$cell_x + (($cell_sites * $site_width - $width) / 2 / $site_width) * $site_width}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
  puts [format "foot cells: %s drives %s (%s) at %.3f %.3f um" $port [$inst getName] $master \
    [expr {double($x) / $dbu}] [expr {double([[$row getBBox] yMin]) / $dbu}]]
  incr row_index 2
}
global_connect

# the pins' corridor
# The clock outputs run up the channel on M7 from the pins' columns. The grid builder keeps its M7
# straps out of this blockage, which the hook after it removes.
set corridor_low [expr {$foot_x + round($::env(TOP_FOOT_CORRIDOR_OFFSET) * $dbu)}]
set channel_top [tcl::mathfunc::min {*}[lmap inst $partitions { [$inst getBBox] yMax }]]
set ::clock_pin_corridor [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M7] $corridor_low 0 \
  [expr {$foot_x + $sites * $site_width}] $channel_top]
