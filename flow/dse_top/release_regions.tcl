# -----------------------------------------------------------------
# release_regions.tcl  Free the placement regions after global placement
# -----------------------------------------------------------------
# The link bands and the stream column (macros.tcl) steer global
# placement only. The legalizer keeps every cell that is not a member out
# of a region, so buffers of the repairs and of the clock tree could not
# stand beside the registers they serve; once the members have their
# places the regions go.

set block [ord::get_db_block]
set groups 0
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  incr groups
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "Regions: $groups placement groups released after global placement"
