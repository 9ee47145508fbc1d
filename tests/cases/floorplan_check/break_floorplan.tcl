# Placed strip with u_elev turned to MX and its halo removed, to show that check_floorplan fails

read_db $::env(ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match u_elev* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
  }
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
  break
}
write_db $::env(BAD_ODB)
