set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [ord::dbu_to_microns [$core xMin]]
set x1 [ord::dbu_to_microns [$core xMax]]
set y0 [ord::dbu_to_microns [$core yMin]]
set y1 [ord::dbu_to_microns [$core yMax]]

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
  }
  lsort $found
}

proc macro_size {block master} {
  set m [[ord::get_db] findMaster $master]
  list [ord::dbu_to_microns [$m getWidth]] [ord::dbu_to_microns [$m getHeight]]
}

# sample banks at the south, band macros at the north, one of each on a long edge
# with the pins facing the middle: mirrored on the west edge, as drawn on the east
lassign [macro_size $block fakeram7_256x32] bank_width bank_height
lassign [macro_size $block fakeram_256x128] band_width band_height
lassign [macros_of $block fakeram7_256x32] bank_west bank_east
lassign [macros_of $block fakeram_256x128] band_west band_east

place_macro -macro_name $bank_west -location [list $x0 $y0] -orientation MY
place_macro -macro_name $bank_east -location [list [expr {$x1 - $bank_width}] $y0] -orientation R0
place_macro -macro_name $band_west -location [list $x0 [expr {$y1 - $band_height}]] -orientation MY
place_macro -macro_name $band_east -location [list [expr {$x1 - $band_width}] [expr {$y1 - $band_height}]] -orientation R0

# halos keep standard cells off the macro edges
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
foreach name [list $bank_west $bank_east $band_west $band_east] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# keep cells back from the pin side, where the macro's pins need the tracks
set keep_out 3
foreach name [list $bank_west $band_west] {
  set box [[$block findInst $name] getBBox]
  set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] \
    [expr {[$box xMax] + [ord::microns_to_dbu $keep_out]}] [$box yMax]]
  $blockage setSoft
}
foreach name [list $bank_east $band_east] {
  set box [[$block findInst $name] getBBox]
  set blockage [odb::dbBlockage_create $block \
    [expr {[$box xMin] - [ord::microns_to_dbu $keep_out]}] [$box yMin] [$box xMin] [$box yMax]]
  $blockage setSoft
}
