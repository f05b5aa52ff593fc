# M7 tracks at the south edge left free by the grid
proc grid_spans {block die} {
  set layer [[ord::get_db_tech] findLayer M7]
  set clearance [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set taken {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer || [$box yMin] > [$die yMin]} continue
        lappend taken [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
      }
    }
  }
  return $taken
}
proc free_track {x taken pitch offset} {
  set track [expr {round(($x - $offset) / double($pitch)) * $pitch + $offset}]
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$track + $step * $pitch}] [expr {$track - $step * $pitch}]] {
      set clear 1
      foreach span $taken {
        if {$candidate >= [lindex $span 0] && $candidate <= [lindex $span 1]} { set clear 0; break }
      }
      if {$clear} { return $candidate }
    }
  }
  utl::error FLW 2 "no free M7 track near $x"
}

proc place_south {name track dbu} {
  set length 0.256
  place_pin -pin_name $name -layer M7 -location [list [expr {double($track) / $dbu}] [expr {$length / 2}]] \
    -pin_size [list 0.032 $length] -force_to_die_boundary
  return [list [expr {$track - 128}] [expr {$track + 128}]]
}
