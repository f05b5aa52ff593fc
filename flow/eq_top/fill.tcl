# fill and decaps also take the keep-outs under the channel's straps, since they add no wiring
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getInstance] eq "NULL" && ![$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
}
