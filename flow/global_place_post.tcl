# Regions and notch after global placement

set block [ord::get_db_block]

# Spread a group's cells evenly over a box, keeping their order
# Cells go along the box's long side by cumulative area in their order on
# that side, and across it within slabs of about 20 cells by their order
# across. Mapping each axis by rank alone keeps the cells' x and y
# correlation, which left diagonal empty bands in every lane of run-7.
proc spread_cells {insts x_low y_low x_high y_high} {
  set count [llength $insts]
  if {$count == 0} {
    return
  }
  set along_y [expr {($y_high - $y_low) >= ($x_high - $x_low)}]
  set entries {}
  set total 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set total [expr {$total + $area}]
    if {$along_y} {
      lappend entries [list $inst $y $x $area]
    } else {
      lappend entries [list $inst $x $y $area]
    }
  }
  set slabs [expr {max(1, $count / 20)}]
  set sum 0.0
  foreach entry [lsort -real -index 1 $entries] {
    set area [lindex $entry 3]
    set position [expr {($sum + $area / 2) / $total}]
    set sum [expr {$sum + $area}]
    set slab [expr {min($slabs - 1, int($position * $slabs))}]
    lappend members($slab) [linsert $entry end $position]
  }
  foreach slab [array names members] {
    set slab_total 0.0
    foreach entry $members($slab) {
      set slab_total [expr {$slab_total + [lindex $entry 3]}]
    }
    set slab_sum 0.0
    foreach entry [lsort -real -index 2 $members($slab)] {
      lassign $entry inst - - area position
      set across [expr {($slab_sum + $area / 2) / $slab_total}]
      set slab_sum [expr {$slab_sum + $area}]
      set master [$inst getMaster]
      set width [$master getWidth]
      set height [$master getHeight]
      if {$along_y} {
        set x [expr {$x_low + round($across * ($x_high - $x_low - $width))}]
        set y [expr {$y_low + round($position * ($y_high - $y_low - $height))}]
      } else {
        set x [expr {$x_low + round($position * ($x_high - $x_low - $width))}]
        set y [expr {$y_low + round($across * ($y_high - $y_low - $height))}]
      }
      $inst setLocation $x $y
    }
  }
}

# Remove the blockage over the band's top
if {[info exists ::band_top_blockage]} {
  odb::dbBlockage_destroy $::band_top_blockage
  unset ::band_top_blockage
}

# Recreate each region and spread its cells over it
# Detailed placement then legalizes them and moves other cells out of the
# region.
foreach saved $::saved_regions {
  lassign $saved name type boxes insts
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  lassign [lindex $boxes 0] x_low y_low x_high y_high
  set group [odb::dbGroup_create $region $name]
  set inside 0
  foreach inst $insts {
    $group addInst $inst
    lassign [$inst getLocation] x y
    if {$x >= $x_low && $y >= $y_low && $x < $x_high && $y < $y_high} {
      incr inside
    }
  }
  spread_cells $insts $x_low $y_low $x_high $y_high
  puts [format "regions: %-8s %5d cells, %5d inside before spreading" $name [llength $insts] $inside]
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
