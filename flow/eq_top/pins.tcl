set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set master [[ord::get_db] findMaster $::env(PARTITION_MASTER)]
set partition_width [expr {double([$master getWidth]) / $dbu}]
set partition_height [expr {double([$master getHeight]) / $dbu}]
set channel [expr {$die_height - 2 * $partition_height}]
set margin 0.5

# samples and path lists on the west edge, in the central channel
set bottom [expr {$partition_height + $margin}]
set top [expr {$partition_height + $channel - $margin}]
set_io_pin_constraint -region left:$bottom-$top -pin_names \
  {s_axis_smp_* s_axis_path_*}

# symbols on the east edge, in the middle third
set bottom [expr {$die_height / 3}]
set top [expr {2 * $die_height / 3}]
set_io_pin_constraint -region right:$bottom-$top -pin_names {m_axis_sym_*}

# clocks, resets, ring, tap and scan at the south end of the vertical channel
# scan data stand here too: the southern partitions reach the die's south edge, so a scan port east of them
# could only be reached through the central channel and back down the east region.
set left [expr {$partition_width + $margin}]
set right [expr {$partition_width + $channel - $margin}]
set_io_pin_constraint -region bottom:$left-$right -pin_names \
  {clk rst_n ring_clk ring_rst_n ring_in_* ring_out_* jtag_* scan_en scan_mode scan_in[*] scan_out[*]}
