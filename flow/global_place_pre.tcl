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

# Keep other logic off the top of the lane band
# Global placement put the transmit builder on the top of lanes 4 and 5
# in run-9, at 95% to 98% of the area, the one patch that detailed routing
# could not close in run-10. A blockage over the band's top keeps it out
# during global placement. The lanes' own cells are spread over their
# regions afterwards and are not affected, and the blockage goes before
# legalization.
set band_top 0
foreach saved $::saved_regions {
  foreach box [lindex $saved 2] {
    set band_top [expr {max($band_top, [lindex $box 3])}]
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set band_right [expr {([$die xMin] + [$die xMax]) / 2 - ([$core xMin] - [$die xMin])}]
set band_depth [ord::microns_to_dbu $::env(LANE_TOP_KEEPOUT)]
set ::band_top_blockage [odb::dbBlockage_create $block [$core xMin] [expr {$band_top - $band_depth}] $band_right $band_top]
puts [format "regions: top %.2f um of the lane band kept free during global placement" $::env(LANE_TOP_KEEPOUT)]
