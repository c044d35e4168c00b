# Lane regions released before legalization

# The lanes' cells already stand evenly over their regions, spread there
# after global placement, so legalization only has to snap them to sites.
# With the regions in place the legalizer first tries each group cell by
# cell, and when one cell of a group finds no site it unplaces the whole
# group and packs every member into the nearest corner of the region. In
# run-9 that happened to lanes 3 to 10 and 15: their cells stood at 95% to
# 100% of the area at both ends of each region and at 20% to 50% in the
# middle, and 89% of the router's markers lay in those ends. The regions are
# therefore removed here, and every cell is legalized near its place.
set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr released
}
puts "regions: $released regions released before legalization"
