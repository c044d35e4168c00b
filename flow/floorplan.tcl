# Floorplan notch, lane regions and pins

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]

# Swap in scan flops once scan is in
if {[info exists ::env(SCAN_SWAP_TCL)] && $::env(SCAN_SWAP_TCL) ne ""} {
  source $::env(SCAN_SWAP_TCL)
}

# The south-east quarter of the bounding box belongs to the PHY's clock and
# calibration macro. Rows stop one core margin short of it, as they do at the
# die edge, and a placement blockage and routing obstructions on every
# routing layer keep cells, wires and the power grid out of it.
set core [$block getCoreArea]
set margin [expr {[$core xMin] - [$die xMin]}]
set row_end [expr {$notch_x - $margin}]
set row_top [expr {$notch_y + $margin}]

# Cut the rows short of the notch
set cut_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $row_top || [$box xMax] <= $row_end} {
    continue
  }
  set site [$row getSite]
  set sites [expr {($row_end - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  set x [$box xMin]
  set y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient $direction $sites $spacing
  incr cut_rows
}
puts "notch: $cut_rows rows cut at x = [ord::dbu_to_microns $row_end] um"

# Block the notch for placement
odb::dbBlockage_create $block $notch_x [$die yMin] [$die xMax] $notch_y

# Block the notch for routing
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  odb::dbObstruction_create $block $layer $notch_x [$die yMin] [$die xMax] $notch_y
}
puts "notch: blocked from ([ord::dbu_to_microns $notch_x], 0) to the south-east corner"

source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] pins.tcl]
