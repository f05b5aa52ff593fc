set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set master [[ord::get_db] findMaster $::env(PARTITION_MASTER)]
set partition_width [expr {double([$master getWidth]) / $dbu}]
set vertical [expr {ceil($::env(TOP_CHANNEL_VERTICAL) / 0.054) * 0.054}]

source [file join [file dirname [info script]] south_tracks.tcl]
set taken [grid_spans $block $die]

# south ports
# Chain 5k + c leaves partition k through a lockup latch beside its pins, and u_partition0 and u_partition2 form
# the west column, so the west column's scan outputs stand below it. Every other port stands below the east
# column, so that it reaches the top's logic without crossing the cut at the vertical channel.
set west {}
set east {}
foreach chain {0 1 2 3 4 10 11 12 13 14} { lappend west "scan_out\[$chain\]" }
for {set chain 0} {$chain < 20} {incr chain} {
  lappend east "scan_in\[$chain\]"
  if {[lsearch -exact $west "scan_out\[$chain\]"] < 0} { lappend east "scan_out\[$chain\]" }
}
lappend east scan_en scan_mode rst_n ring_rst_n ring_in_valid ring_out_valid jtag_trst_n jtag_tms jtag_tdi jtag_tdo jtag_tdo_en
for {set bit 0} {$bit < 8} {incr bit} { lappend east "ring_in_data\[$bit\]" "ring_out_data\[$bit\]" }
set crossing [expr {$partition_width + $vertical / 2}]
set groups [list [list $west 0 $partition_width] \
  [list $east [expr {$partition_width + $vertical}] [expr {2 * $partition_width + $vertical}]]]

# clocks enter at the vertical channel and run up it without crossing a partition
# The tree builder puts each root buffer beside its port, and legalizing moves a buffer beside a pin over the
# south row to the east region, which the port's net then reaches across the partition.
foreach name {clk ring_clk jtag_tck} {
  lappend taken [place_south $name [free_track [expr {round($crossing * $dbu)}] $taken 64 16] $dbu]
}

set placed 3
foreach group $groups {
  lassign $group ports left right
  set step [expr {($right - $left) / ([llength $ports] + 1)}]
  set x [expr {$left + $step}]
  foreach name $ports {
    if {[$block findBTerm $name] eq "NULL"} { utl::error FLW 3 "no port $name" }
    lappend taken [place_south $name [free_track [expr {round($x * $dbu)}] $taken 64 16] $dbu]
    set x [expr {$x + $step}]
    incr placed
  }
  puts [format "pins: %d south ports from x = %.1f to %.1f um, %.2f um apart" [llength $ports] $left $right $step]
}
puts "pins: $placed south ports on M7"

# release 1.2's pins, which the hand-off keeps
if {[info exists ::env(PIN_REFERENCE)]} {
  source [file join [file dirname [info script]] .. common fixed_pins.tcl]
}
