set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set master [[ord::get_db] findMaster $::env(PARTITION_MASTER)]
set partition_height [expr {double([$master getHeight]) / $dbu}]

# the cell on each south port's net into the central channel, straight above its pin
# The resizer would otherwise buffer the net along a straight line over the south row, and legalizing moves
# those buffers to the east region, which the net can only reach through the central channel. The net keeps
# one unbuffered run on M7 and is left alone by the later repairs. Clock ports are left to the tree builder,
# and ports with several loads to the resizer.
set south_row [expr {ceil($::env(TOP_SOUTH_STRIP) / 0.540) * 0.540}]
set row [expr {ceil(($south_row + $partition_height + $::env(PARTITION_HALO)) / 0.270) * 0.270}]
set moved 0
set skipped {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set box [$bterm getBBox]
  if {[$box yMin] > [$die yMin] || [$bterm getName] in {clk ring_clk jtag_tck}} continue
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    lappend skipped [$bterm getName]
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  # the foot rows' port cells stand where the floorplan put them
  if {[string match footbuf_pin_* [$inst getName]]} continue
  set site_x [expr {round(double($x) / $dbu / 0.054) * 0.054}]
  $inst setLocation [expr {round($site_x * $dbu)}] [expr {round($row * $dbu)}]
  $inst setPlacementStatus PLACED
  set_dont_touch [get_nets [$net getName]]
  incr moved
}
puts "south ports: $moved cells moved into the central channel, left to the resizer: $skipped"
