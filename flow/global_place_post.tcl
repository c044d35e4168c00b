# Regions and notch after global placement

set block [ord::get_db_block]

# Rank each value of a list, from 0 for the least to 1 for the greatest
proc ranks {values} {
  set count [llength $values]
  set result [lrepeat $count 0.0]
  set position 0
  foreach index [lsort -integer -indices $values] {
    lset result $index [expr {$count > 1 ? double($position) / ($count - 1) : 0.5}]
    incr position
  }
  return $result
}

# Recreate each region and map its cells into it
# Each group's cells are spread over its region by their rank in x and in y
# after global placement. That keeps their order and neighbours and fills
# the region evenly. Detailed placement then legalizes them and moves other
# cells out of the region.
foreach saved $::saved_regions {
  lassign $saved name type boxes insts
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  lassign [lindex $boxes 0] x_low y_low x_high y_high
  set group [odb::dbGroup_create $region $name]
  set xs {}
  set ys {}
  set inside 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
    if {$x >= $x_low && $y >= $y_low && $x < $x_high && $y < $y_high} {
      incr inside
    }
  }
  foreach inst $insts x_rank [ranks $xs] y_rank [ranks $ys] {
    $group addInst $inst
    set master [$inst getMaster]
    set x [expr {$x_low + round($x_rank * ($x_high - $x_low - [$master getWidth]))}]
    set y [expr {$y_low + round($y_rank * ($y_high - $y_low - [$master getHeight]))}]
    $inst setLocation $x $y
  }
  puts [format "regions: %-8s %5d cells, %5d inside before mapping" $name [llength $insts] $inside]
}

# Move cells out of the notch
# The placer treats the notch's blockage as density only, so a few port
# buffers of the notch-side pins end up inside it. They go to the row end.
set die [$block getDieArea]
set core [$block getCoreArea]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
set margin [expr {[$core xMin] - [$die xMin]}]
set row_end [expr {$notch_x - $margin}]
set row_top [expr {$notch_y + $margin}]
set moved 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isFixed] || [$box xMax] <= $row_end || [$box yMin] >= $row_top} {
    continue
  }
  $inst setLocation [expr {$row_end - ([$box xMax] - [$box xMin])}] [$box yMin]
  incr moved
}
puts "notch: $moved cells moved out of the notch"

# Stitch the scan chains once scan is in
if {[info exists ::env(SCAN_STITCH_TCL)] && $::env(SCAN_STITCH_TCL) ne ""} {
  source $::env(SCAN_STITCH_TCL)
}
