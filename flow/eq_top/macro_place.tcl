set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

set partitions {}
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $::env(PARTITION_MASTER)} {
    lappend partitions [$inst getName]
  } elseif {[$master isBlock]} {
    lappend memories [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
set memories [lsort -dictionary $memories]

# partitions
# The north row stands upright and the south row is mirrored about X, so that every pin edge faces the
# central channel.
set master [[$block findInst [lindex $partitions 0]] getMaster]
set partition_width [expr {double([$master getWidth]) / $dbu}]
set partition_height [expr {double([$master getHeight]) / $dbu}]
set vertical [expr {ceil($::env(TOP_CHANNEL_VERTICAL) / 0.054) * 0.054}]
set east_column [expr {$partition_width + $vertical}]
set north_row [expr {$die_height - $partition_height}]
set south_row [expr {ceil($::env(TOP_SOUTH_STRIP) / 0.540) * 0.540}]
set places [list \
  [list 0 $north_row R0] [list $east_column $north_row R0] \
  [list 0 $south_row MX] [list $east_column $south_row MX]]
foreach name $partitions place $places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# no rows in the south strip, which only M7 could reach
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] < round($south_row * $dbu)} { odb::dbRow_destroy $row }
}

# memories
# The reorder buffer stands flush with the east edge, pins facing west, with equal gaps between them.
set master [[$block findInst [lindex $memories 0]] getMaster]
set memory_width [expr {double([$master getWidth]) / $dbu}]
set memory_height [expr {double([$master getHeight]) / $dbu}]
set gap [expr {($die_height - [llength $memories] * $memory_height) / ([llength $memories] + 1)}]
set x [expr {$die_width - $memory_width}]
set y [expr {$die_height - $gap - $memory_height}]
foreach name $memories {
  set y_row [expr {floor($y / 0.270) * 0.270}]
  place_macro -macro_name $name -location [list $x $y_row] -orientation R0
  set y [expr {$y - $gap - $memory_height}]
}

# halos and lock
foreach name [concat $partitions $memories] {
  set inst [$block findInst $name]
  if {[lsearch -exact $partitions $name] >= 0} {
    set halo [expr {round($::env(PARTITION_HALO) * $dbu)}]
  } else {
    set halo [expr {round($::env(SRAM_HALO) * $dbu)}]
  }
  odb::dbBox_create $inst $halo $halo $halo $halo
  $inst setPlacementStatus FIRM
}
