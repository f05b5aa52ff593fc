read_db $::env(RESULTS_DIR)/1_synth.odb

# measured areas
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $::env(PARTITION_MASTER)} {
    set partition_width [expr {double([$master getWidth]) / $dbu}]
    set partition_height [expr {double([$master getHeight]) / $dbu}]
    incr partitions
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# die from the channels
# The partitions stand in two rows of two against the west, north and south edges. The central channel
# runs between the rows, the vertical channel between the columns, and the east region holds the memories.
# The die's height is rounded to whole row pairs, which moves the central channel by up to 0.27 um.
set row_height 0.270
set site_width 0.054
set south [expr {ceil($::env(TOP_SOUTH_STRIP) / (2 * $row_height)) * 2 * $row_height}]
set horizontal [expr {round((2 * $partition_height + $::env(TOP_CHANNEL_HORIZONTAL)) / (2 * $row_height)) * 2 * $row_height \
  - 2 * $partition_height}]
set die_height [expr {2 * $partition_height + $horizontal + $south}]
set vertical [expr {ceil($::env(TOP_CHANNEL_VERTICAL) / $site_width) * $site_width}]
foreach channel [list $horizontal $vertical] {
  if {$channel > $::env(TOP_CHANNEL_MAX)} {
    utl::error FLW 1 [format "channel of %.2f um is over %s um" $channel $::env(TOP_CHANNEL_MAX)]
  }
}
set die_width [expr {ceil((2 * $partition_width + $vertical + $::env(TOP_EAST_REGION)) / $site_width) * $site_width}]
set die_area [expr {$die_width * $die_height}]

# utilization of the whole die, the partitions' own cells and macros included
set content [expr {$cell_area + $macro_area + $partitions * $::env(PARTITION_CONTENT)}]
puts [format "outline: cells %.0f um2, memories %.0f um2, %d partitions of %.0f um2 content" \
  $cell_area $macro_area $partitions $::env(PARTITION_CONTENT)]
puts [format "outline: channels %.3f um across, %.3f um between the columns, east region %.3f um, south strip %.2f um" \
  $horizontal $vertical [expr {$die_width - 2 * $partition_width - $vertical}] $south]
puts [format "outline: die %.3f x %.3f um, %.0f um2, aspect %.3f, utilization %.1f%%, top density outside the partitions %.1f%%" \
  $die_width $die_height $die_area [expr {$die_height / $die_width}] [expr {100 * $content / $die_area}] \
  [expr {100 * ($cell_area + $macro_area) / ($die_area - $partitions * $partition_width * $partition_height)}]]

set outline [open $::env(OUTLINE) w]
puts $outline [format "0 0 %.3f %.3f" $die_width $die_height]
close $outline
