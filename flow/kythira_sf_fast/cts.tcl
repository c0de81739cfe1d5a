source flow/kythira_sf/cts.tcl

# PORT FENCES
# The port flops are placed, so their fences go. OpenROAD's check_placement,
# which sign-off runs, stops with no verdict on a fence once rows end below
# the spine and start again lower down, as at the reset repeaters' rows.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
