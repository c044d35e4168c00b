# Regions out of global placement

# The global placer of this OpenROAD counts every fixed cell of the die
# against each region's free area, so its regions never spread (GPL-0305).
# The regions and their groups are taken out here and put back by
# global_place_post.tcl in the same session, after global placement.
set block [ord::get_db_block]
set ::saved_regions {}
foreach region [$block getRegions] {
  set boxes {}
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set insts {}
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      lappend insts $inst
    }
    odb::dbGroup_destroy $group
  }
  lappend ::saved_regions [list [$region getName] [$region getRegionType] $boxes $insts]
  odb::dbRegion_destroy $region
}
puts "regions: [llength $::saved_regions] regions held back from global placement"
