read_db $::env(RESULTS_DIR)/1_synth.odb

# measured areas
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $::env(PARTITION_MASTER)} {
    set partition_width [expr {double([$master getWidth]) / $dbu}]
    set partition_height [expr {double([$master getHeight]) / $dbu}]
    set partition_area [expr {$partition_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# die from the utilization
# The partitions stand in two rows of two against the west, north and south edges, with a channel c between
# the columns and between the rows, and the east region E holds the memories. The die less the partitions
# must give the top's cells and memories the target utilization u:
#   (2w + c + E) (2h + c) - 4wh = (cells + memories) / u
set utilization [expr {$::env(TOP_UTILIZATION) / 100.0}]
set east $::env(TOP_EAST_REGION)
set free_area [expr {($cell_area + $macro_area) / $utilization}]
set b [expr {2 * $partition_width + $east + 2 * $partition_height}]
set c0 [expr {(2 * $partition_width + $east) * 2 * $partition_height - 4 * $partition_width * $partition_height - $free_area}]
set channel [expr {(-$b + sqrt($b * $b - 4 * $c0)) / 2}]
puts [format "outline: cells %.0f um2, memories %.0f um2, partitions %.0f um2, channel %.2f um" \
  $cell_area $macro_area $partition_area $channel]
if {$channel > $::env(TOP_CHANNEL_MAX)} {
  utl::error FLW 1 [format "channel of %.2f um is over %s um: the partitions are too small for the top" $channel $::env(TOP_CHANNEL_MAX)]
}
if {$channel < $::env(TOP_CHANNEL_MIN)} {
  puts "outline: channel raised to $::env(TOP_CHANNEL_MIN) um, so utilization falls below the target"
  set channel $::env(TOP_CHANNEL_MIN)
}

# rows and sites
set row_height 0.270
set site_width 0.054
set channel [expr {ceil($channel / (2 * $row_height)) * 2 * $row_height}]
set die_width [expr {ceil((2 * $partition_width + $channel + $east) / $site_width) * $site_width}]
set die_height [expr {ceil((2 * $partition_height + $channel) / (2 * $row_height)) * 2 * $row_height}]
puts [format "outline: die %.3f x %.3f um, utilization %.1f%%" $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($die_width * $die_height - $partition_area)}]]

set outline [open $::env(OUTLINE) w]
puts $outline [format "0 0 %.3f %.3f" $die_width $die_height]
close $outline
