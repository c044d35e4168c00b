# Region members before legalization

# Repair and clock buffers join no group, and the legalizer pushes every
# cell without a group out of all regions. The lane regions fill the south
# band, so such cells would move tens of microns. A cell that stands inside
# a region is made a member of its group instead, where it was put, while
# the region stays below 72% full. The rest are left to the legalizer,
# which moves them out.
set block [ord::get_db_block]
set fill_limit 0.72

# Measure each region's free area, taps and members counted
foreach region [$block getRegions] {
  set name [$region getName]
  set box [lindex [$region getBoundaries] 0]
  set bounds($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set group($name) [lindex [$region getGroups] 0]
  set room($name) [expr {$fill_limit * ([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin])}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set owner [$inst getGroup]
  if {$owner ne "NULL"} {
    set name [$owner getName]
    set room($name) [expr {$room($name) - $area}]
    continue
  }
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  foreach name [array names bounds] {
    lassign $bounds($name) x_low y_low x_high y_high
    if {[$box xMin] >= $x_low && [$box xMax] <= $x_high && [$box yMin] >= $y_low && [$box yMax] <= $y_high} {
      set room($name) [expr {$room($name) - $area}]
      break
    }
  }
}

# Adopt the cells that stand inside a region with room left
set adopted 0
set refused 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach name [array names bounds] {
    lassign $bounds($name) x_low y_low x_high y_high
    if {$x < $x_low || $x >= $x_high || $y < $y_low || $y >= $y_high} {
      continue
    }
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {$area <= $room($name)} {
      $group($name) addInst $inst
      set room($name) [expr {$room($name) - $area}]
      incr adopted
    } else {
      incr refused
    }
    break
  }
}
puts "regions: $adopted cells joined the region that they stand in, $refused left to move out"
