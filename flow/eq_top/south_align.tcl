source [file join [file dirname [info script]] south_tracks.tcl]

# each south port under the cell that it meets in the central channel
# Placement and repair move those cells a little, and a port beside its cell needs a step east or west at one
# end of its M7 run: over the partition no layer runs that way, and in the channel the tracks are scarce. The
# pin takes a free track in the middle of the cell's global-route column, since one track over the column's
# edge still needs the step and pin placement can move a pin by a track. Where a strap covers that column,
# the cell moves to the nearest free track instead.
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
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend ports [list [$bterm getName] $x [$iterm getInst]] }
  }
  return [lsort -integer -index 1 $ports]
}

proc clock_spans {block} {
  set spans {}
  foreach name {clk ring_clk jtag_tck} {
    set box [[$block findBTerm $name] getBBox]
    lappend spans [list [expr {[$box xMin] - 112}] [expr {[$box xMax] + 112}]]
  }
  return $spans
}

# cells under a strap, in up to three rounds since legalizing can move a cell back
for {set round 0} {$round < 3} {incr round} {
  set taken [concat [grid_spans $block $die] [clock_spans $block]]
  set moved 0
  foreach port [south_ports $block $die] {
    lassign $port name x inst
    set middle [expr {(floor(double($x) / $column) + 0.5) * $column}]
    set track [free_track $middle $taken 64 16]
    if {abs($track - $middle) <= $column / 2 - 128} continue
    set target [expr {(floor(double($track) / $column) + 0.5) * $column}]
    lassign [$inst getLocation] cell_x cell_y
    $inst setLocation [expr {round($cell_x + $target - $x)}] $cell_y
    lappend taken [list [expr {$track - 128}] [expr {$track + 128}]]
    incr moved
  }
  puts "pins: round $round, $moved cells moved off straps"
  if {!$moved} break
  detailed_placement
}

# pins under their cells
set taken [concat [grid_spans $block $die] [clock_spans $block]]
set shift 0
set outside {}
set ports [south_ports $block $die]
foreach port $ports {
  lassign $port name x
  set box [[$block findBTerm $name] getBBox]
  set middle [expr {(floor(double($x) / $column) + 0.5) * $column}]
  set track [free_track $middle $taken 64 16]
  if {abs($track - $middle) > $column / 2 - 128} { lappend outside $name }
  set shift [expr {max($shift, abs($track - ([$box xMin] + [$box xMax]) / 2))}]
  lappend taken [place_south $name $track $dbu]
}
puts [format "pins: %d south ports under their cells, moved by %.2f um at most" [llength $ports] \
  [expr {$shift / double($dbu)}]]
if {[llength $outside]} { puts "pins: no free track in the cell's column for $outside" }
