# Lane regions and hub guide

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
set margin [expr {[$core xMin] - [$die xMin]}]
set row_end [expr {$notch_x - $margin}]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set lane_pitch [ord::microns_to_dbu $::env(LANE_PITCH)]
set density $::env(LANE_DENSITY)

# Snap a coordinate down to the row or site grid of the core
proc snap_down {value origin step} {
  return [expr {$origin + (($value - $origin) / $step) * $step}]
}

# Seed each lane with the instances named after it
set lane_of [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^gen_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> lane]} {
    dict set lane_of [$inst getId] $lane
  }
}
puts "regions: [dict size $lane_of] instances named after a lane"

# Add the unnamed logic whose every load lies in one lane
# Synthesis names only registers and instantiated cells, so the mux trees
# and decoders of a lane are found through their loads, one level a pass.
set added 1
while {$added} {
  set added 0
  foreach inst [$block getInsts] {
    if {[dict exists $lane_of [$inst getId]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set owner ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set load_id [[$load getInst] getId]
        if {![dict exists $lane_of $load_id]} {
          set owner none
          break
        }
        set load_lane [dict get $lane_of $load_id]
        if {$owner eq ""} {
          set owner $load_lane
        } elseif {$owner ne $load_lane} {
          set owner none
          break
        }
      }
      if {$owner eq "none"} {
        break
      }
    }
    if {$owner ne "" && $owner ne "none"} {
      dict set lane_of [$inst getId] $owner
      incr added
    }
  }
}

# Sum each lane's cell area
for {set lane 0} {$lane < 16} {incr lane} {
  set lane_area($lane) 0.0
  set lane_insts($lane) {}
}
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {![dict exists $lane_of $id]} {
    continue
  }
  set lane [dict get $lane_of $id]
  set master [$inst getMaster]
  set lane_area($lane) [expr {$lane_area($lane) + double([$master getWidth]) * [$master getHeight]}]
  lappend lane_insts($lane) $inst
}

# Give lanes 12 to 15 a column up the notch's west side
# The column starts above a corner square where tx_clk and the PHY resets
# enter, so their port buffers and the tx_clk root stay outside every region.
set corner_size [expr {32 * $row_height}]
set side_bottom [expr {[$core yMin] + $corner_size}]
set side_pitch [snap_down [expr {($notch_y - $side_bottom) / 4}] 0 $row_height]
set largest 0.0
for {set lane 12} {$lane < 16} {incr lane} {
  set largest [expr {max($largest, $lane_area($lane))}]
}
set side_depth [expr {int(ceil($largest / ($side_pitch * $density)))}]
set side_left [snap_down [expr {$row_end - $side_depth}] [$core xMin] $site_width]

# Share the south band west of the column among lanes 0 to 11
set largest 0.0
for {set lane 0} {$lane < 12} {incr lane} {
  set largest [expr {max($largest, $lane_area($lane))}]
}
set lane_start [$core xMin]
set lane_pitch [expr {min($lane_pitch, ($side_left - $lane_start) / 12)}]
set band_depth [expr {int(ceil($largest / ($lane_pitch * $density)))}]
set band_top [expr {[$core yMin] + (($band_depth + $row_height - 1) / $row_height) * $row_height}]

# Create one region for each lane
for {set lane 0} {$lane < 16} {incr lane} {
  if {$lane < 12} {
    set x_low [expr {max([$core xMin], [snap_down [expr {$lane_start + $lane * $lane_pitch}] [$core xMin] $site_width])}]
    set x_high [expr {min($row_end, [snap_down [expr {$lane_start + ($lane + 1) * $lane_pitch}] [$core xMin] $site_width])}]
    set y_low [$core yMin]
    set y_high $band_top
  } else {
    set x_low $side_left
    set x_high $row_end
    set y_low [expr {$side_bottom + ($lane - 12) * $side_pitch}]
    set y_high [expr {$y_low + $side_pitch}]
  }
  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  set group [odb::dbGroup_create $region lane_$lane]
  foreach inst $lane_insts($lane) {
    $group addInst $inst
  }
  set fill [expr {$lane_area($lane) / (double($x_high - $x_low) * ($y_high - $y_low))}]
  puts [format "regions: lane_%-2d %5d cells %6.1f um2 in (%.2f %.2f) to (%.2f %.2f), %.0f%% full" \
    $lane [llength $lane_insts($lane)] [expr {$lane_area($lane) / 1e6}] \
    [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $y_low] \
    [ord::dbu_to_microns $x_high] [ord::dbu_to_microns $y_high] [expr {100 * $fill}]]
}

# Guide the hub to the notch's inner corner
# The region is only as tight as twice the hub registers' area, so it steers
# the hub without packing it.
set hub_insts {}
if {[info exists ::env(HUB_INSTANCES)]} {
  foreach inst [$block getInsts] {
    foreach pattern $::env(HUB_INSTANCES) {
      if {[string match $pattern [$inst getName]]} {
        lappend hub_insts $inst
        break
      }
    }
  }
}
if {[llength $hub_insts]} {
  set hub_area 0.0
  foreach inst $hub_insts {
    set master [$inst getMaster]
    set hub_area [expr {$hub_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set hub_side [expr {int(sqrt(2.0 * $hub_area / $density))}]
  set x_low [snap_down [expr {$row_end - $hub_side}] [$core xMin] $site_width]
  set y_low [expr {$notch_y + $margin}]
  set y_high [expr {$y_low + (($hub_side + $row_height - 1) / $row_height) * $row_height}]
  set region [odb::dbRegion_create $block hub]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_low $y_low $row_end $y_high
  set group [odb::dbGroup_create $region hub]
  foreach inst $hub_insts {
    $group addInst $inst
  }
  puts [format "regions: hub %d cells in (%.2f %.2f) to (%.2f %.2f)" [llength $hub_insts] \
    [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $y_low] \
    [ord::dbu_to_microns $row_end] [ord::dbu_to_microns $y_high]]
} else {
  puts "regions: no hub instances matched, hub left to the placer"
}
