set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set master [[ord::get_db] findMaster $::env(PARTITION_MASTER)]
set partition_width [expr {double([$master getWidth]) / $dbu}]
set partition_height [expr {double([$master getHeight]) / $dbu}]
set margin 0.5

# samples and path lists on the west edge, in the central channel
set bottom [expr {$die_height - $partition_height - $::env(TOP_CHANNEL_HORIZONTAL) + $margin}]
set top [expr {$die_height - $partition_height - $margin}]
set_io_pin_constraint -region left:$bottom-$top -pin_names \
  {s_axis_smp_* s_axis_path_*}

# symbols on the east edge, in the middle third
set bottom [expr {$die_height / 3}]
set top [expr {2 * $die_height / 3}]
set_io_pin_constraint -region right:$bottom-$top -pin_names {m_axis_sym_*}
