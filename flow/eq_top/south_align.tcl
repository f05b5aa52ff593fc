# each south port's cell under its port in the central channel
# Placement and repair move those cells a little, and a port beside its cell needs a step east or west at one
# end of its M7 run: over the partition no layer runs that way, and in the channel the tracks are scarce.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set column [expr {round($::env(TOP_ROUTE_CELL) * $dbu)}]

proc south_ports {block die} {
  set ports {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk ring_clk jtag_tck}} continue
    if {[[$bterm getBBox] yMin] > [$die yMin] || [llength [$net getITerms]] != 1} continue
    set iterm [lindex [$net getITerms] 0]
    # the foot rows' port cells stand where the floorplan put them
    if {[string match footbuf_pin_* [[$iterm getInst] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend ports [list [$bterm getName] $x [$iterm getInst]] }
  }
  return [lsort -integer -index 1 $ports]
}

# The ports stand where release 1.2's hand-off has them, on tracks that the grid leaves free, so each cell
# moves under its port's column instead, in up to three rounds since legalizing can move a cell back.
for {set round 0} {$round < 3} {incr round} {
  set moved 0
  foreach port [south_ports $block $die] {
    lassign $port name x inst
    set box [[$block findBTerm $name] getBBox]
    set pin [expr {([$box xMin] + [$box xMax]) / 2}]
    if {floor(double($x) / $column) == floor(double($pin) / $column)} continue
    set target [expr {(floor(double($pin) / $column) + 0.5) * $column}]
    lassign [$inst getLocation] cell_x cell_y
    $inst setLocation [expr {round($cell_x + $target - $x)}] $cell_y
    incr moved
  }
  puts "pins: round $round, $moved cells moved under their ports"
  if {!$moved} break
  detailed_placement
}

set outside {}
set ports [south_ports $block $die]
foreach port $ports {
  lassign $port name x
  set box [[$block findBTerm $name] getBBox]
  set pin [expr {([$box xMin] + [$box xMax]) / 2}]
  if {floor(double($x) / $column) != floor(double($pin) / $column)} { lappend outside $name }
}
puts "pins: [expr {[llength $ports] - [llength $outside]}] of [llength $ports] south ports over their cells' columns"
if {[llength $outside]} { puts "pins: not in their port's column: $outside" }
