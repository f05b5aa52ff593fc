set block [ord::get_db_block]

# corridor open again, and the foot rows kept for the pin cells and their taps
odb::dbObstruction_destroy $::clock_pin_corridor
set cells [lmap inst [$block getInsts] { if {[regexp {^(clkbuf_pin_|footbuf_pin_|foot_tap_)} [$inst getName]]} { set inst } else continue }]
set rows [lmap row [$block getRows] { if {[string match foot_row_* [$row getName]]} { set row } else continue }]
set blockages 0
foreach row $rows {
  set box [$row getBBox]
  set free_from [$box xMin]
  foreach inst [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $cells] {
    set cell [$inst getBBox]
    if {[$cell yMin] != [$box yMin]} continue
    if {[$cell xMin] > $free_from} {
      odb::dbBlockage_create $block $free_from [$box yMin] [$cell xMin] [$box yMax]
      incr blockages
    }
    set free_from [$cell xMax]
  }
  if {$free_from < [$box xMax]} {
    odb::dbBlockage_create $block $free_from [$box yMin] [$box xMax] [$box yMax]
    incr blockages
  }
}
puts "clock pins: [llength $rows] foot rows held for the pin cells by $blockages blockages"
