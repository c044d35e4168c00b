# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set notch_x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set die_top [ord::dbu_to_microns [$die yMax]]

# Pins sit on M5 on the north and south edges and on M4 on the notch side,
# up to seven tracks apart, closer where a lane is narrow, and 0.192 um long from the edge.
set track 0.048
set track_offset 0.012
set pin_pitch [expr {7 * $track}]
set pin_length 0.192

# Snap a coordinate to the nearest M4 or M5 track
proc on_track {value} {
  upvar 1 track track track_offset track_offset
  return [format %.3f [expr {$track_offset + round(($value - $track_offset) / $track) * $track}]]
}

# List a lane's pins in PHY order
proc lane_pins {lane} {
  set names [list [format {rx_clk[%d]} $lane] [format {rx_valid[%d]} $lane]]
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend names [format {rx_data[%d]} [expr {16 * $lane + $bit}]]
  }
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend names [format {tx_data[%d]} [expr {16 * $lane + $bit}]]
  }
  lappend names [format {tx_valid[%d]} $lane]
  return $names
}

# Find a region's box in microns
proc region_box {name} {
  set region [[ord::get_db_block] findRegion $name]
  set box [lindex [$region getBoundaries] 0]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Place lanes 0 to 11 west to east on the south edge, centred on their regions
for {set lane 0} {$lane < 12} {incr lane} {
  lassign [region_box lane_$lane] x_low y_low x_high y_high
  set names [lane_pins $lane]
  set tracks [expr {min(7, int(($x_high - $x_low) / ([llength $names] * $track)))}]
  if {$tracks < 2} {
    error "pins: lane $lane's region is too narrow for its pins"
  }
  set south_pitch [expr {$tracks * $track}]
  set x [expr {($x_low + $x_high) / 2 - ([llength $names] - 1) * $south_pitch / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list [on_track $x] [expr {$pin_length / 2}]] \
      -pin_size [list 0.024 $pin_length]
    set x [expr {$x + $south_pitch}]
  }
}

# Place lanes 12 to 15 south to north on the notch side, centred on their regions
# These pins lie inside the bounding box on the notch's west edge, where the
# PHY's macro meets the block, so they are placed here rather than by the
# IO placer, which only uses the die boundary.
for {set lane 12} {$lane < 16} {incr lane} {
  lassign [region_box lane_$lane] x_low y_low x_high y_high
  set names [lane_pins $lane]
  set tracks [expr {min(7, int(($y_high - $y_low) / ([llength $names] * $track)))}]
  if {$tracks < 2} {
    error "pins: lane $lane's region is too short for its pins"
  }
  set side_pitch [expr {$tracks * $track}]
  set y [expr {($y_low + $y_high) / 2 - ([llength $names] - 1) * $side_pitch / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list [expr {$notch_x - $pin_length / 2}] [on_track $y]] \
      -pin_size [list $pin_length 0.024]
    set y [expr {$y + $side_pitch}]
  }
}

# Place tx_clk and the PHY resets at the notch corner
set y [expr {2 * $pin_pitch}]
foreach name {tx_rst_n tx_clk rx_rst_n} {
  place_pin -pin_name $name -layer M4 -location [list [expr {$notch_x - $pin_length / 2}] [on_track $y]] \
    -pin_size [list $pin_length 0.024]
  set y [expr {$y + $pin_pitch}]
}

# Place the test, AXI4-Lite and configuration pins west to east on the north edge
# The test pins start above the script memories and the AXI pins follow.
set north [list scan_clk scan_mode scan_en]
for {set bit 0} {$bit < 16} {incr bit} {
  lappend north [format {scan_in[%d]} $bit] [format {scan_out[%d]} $bit]
}
foreach port [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
  if {[string match s_axi_* $port]} {
    lappend north $port
  }
}
lappend north cfg_irq cfg_clk cfg_rst_n
set x 8.0
foreach name $north {
  place_pin -pin_name $name -layer M5 -location [list [on_track $x] [expr {$die_top - $pin_length / 2}]] \
    -pin_size [list 0.024 $pin_length]
  set x [expr {$x + $pin_pitch}]
}

# Place core_clk and its reset above the notch corner, the middle of the block
# The hub, the lanes' core side and the capture stacks all hang on core_clk,
# so its root sits where they meet.
set x [expr {$notch_x - 4.0}]
foreach name {core_clk core_rst_n} {
  place_pin -pin_name $name -layer M5 -location [list [on_track $x] [expr {$die_top - $pin_length / 2}]] \
    -pin_size [list 0.024 $pin_length]
  set x [expr {$x + $pin_pitch}]
}

# Check that every pin is placed
set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] pins left unplaced: [lrange $unplaced 0 9]"
}
puts "pins: [llength [$block getBTerms]] pins placed"
