read_db $::env(MAP_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} { lappend layers $layer }
}

proc cell_index {lines value} {
  set index 0
  foreach line $lines {
    if {$line > $value} break
    incr index
  }
  return [expr {$index - 1}]
}

# cells over capacity anywhere, by layer
foreach layer $layers {
  set over {}
  for {set i 0} {$i < [llength $xs]} {incr i} {
    for {set j 0} {$j < [llength $ys]} {incr j} {
      set usage [$grid getUsage $layer $i $j]
      set capacity [$grid getCapacity $layer $i $j]
      if {$usage > $capacity} {
        lappend over [format "(%.2f, %.2f) %g/%g" [ord::dbu_to_microns [lindex $xs $i]] \
          [ord::dbu_to_microns [lindex $ys $j]] $usage $capacity]
      }
    }
  }
  puts [string trimright [format "over %s: %d %s" [$layer getName] [llength $over] [join $over {, }]]]
}

# use and capacity of the columns around x, summed over the rows from y0 to y1
set dbu [$block getDbUnitsPerMicron]
set centre [cell_index $xs [expr {round($::env(MAP_X) * $dbu)}]]
set first_row [cell_index $ys [expr {round($::env(MAP_Y0) * $dbu)}]]
set last_row [cell_index $ys [expr {round($::env(MAP_Y1) * $dbu)}]]
set reach $::env(MAP_COLUMNS)
puts "column x um  [join [lmap layer $layers { format {%-14s} [$layer getName] }] {}]"
for {set i [expr {$centre - $reach}]} {$i <= $centre + $reach} {incr i} {
  set line [format "%6d %6.2f" $i [ord::dbu_to_microns [lindex $xs $i]]]
  foreach layer $layers {
    set usage 0
    set capacity 0
    set full 0
    for {set j $first_row} {$j <= $last_row} {incr j} {
      set u [$grid getUsage $layer $i $j]
      set c [$grid getCapacity $layer $i $j]
      set usage [expr {$usage + $u}]
      set capacity [expr {$capacity + $c}]
      if {$u >= $c} { incr full }
    }
    append line [format "  %4g/%-4g %2d" $usage $capacity $full]
  }
  puts $line
}

# the column at x row by row
puts "row  y um   [join [lmap layer $layers { format {%-9s} [$layer getName] }] {}]"
for {set j $last_row} {$j >= $first_row} {incr j -1} {
  set line [format "%4d %6.2f" $j [ord::dbu_to_microns [lindex $ys $j]]]
  foreach layer $layers {
    append line [format "  %3g/%-3g" [$grid getUsage $layer $centre $j] [$grid getCapacity $layer $centre $j]]
  }
  puts $line
}
