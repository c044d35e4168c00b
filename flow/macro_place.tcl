# Macro placement

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set notch_x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set notch_y [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set margin [expr {$core_left - [ord::dbu_to_microns [$die xMin]]}]
set channel $::env(MACRO_CHANNEL)
set halo $::env(MACRO_ROWS_HALO_X)

# Macro edges land on a 0.432 um grid in x (sites and M5 tracks) and a
# 2.16 um grid in y (rows and M4 tracks), counted from the die origin.
set grid_x 0.432
set grid_y 2.16

# Snap a coordinate down or up to its grid
proc snap {value grid direction} {
  set steps [expr {$value / $grid}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
  return [format %.3f [expr {$steps * $grid}]]
}

# Find one macro by master and instance name
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro_place: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

# Place a macro by its lower-left corner in microns
# R0 leaves the pins on the west edge and MY puts them on the east edge.
proc put_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "macro_place: %-32s %-16s (%8.3f %8.3f) %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

# Find the lowest free bottom edge for a macro row over an x span
# Lane and hub regions below the span push the row up.
proc lowest_above_regions {x_low x_high floor} {
  set lowest $floor
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      set left [ord::dbu_to_microns [$box xMin]]
      set right [ord::dbu_to_microns [$box xMax]]
      if {$right <= $x_low || $left >= $x_high} {
        continue
      }
      set lowest [expr {max($lowest, [ord::dbu_to_microns [$box yMax]])}]
    }
  }
  return $lowest
}

set width_128 16.72
set height_128 84.0
set width_64 16.72
set height_64 42.0
set width_32 8.36

# A 42 um macro is not a whole number of rows, so stacked macros stand on a
# 43.2 um pitch, the next step of the 2.16 um grid.
set stack_pitch [snap $height_64 $grid_y up]

# Stack the script memories at the north-west corner, pins east
set stack_y [snap [expr {$core_top - $stack_pitch - $height_64}] $grid_y down]
put_macro [find_macro fakeram_256x64 u_script.u_ram_b0.*] $core_left $stack_y MY
put_macro [find_macro fakeram_256x64 u_script.u_ram_b1.*] $core_left [expr {$stack_y + $stack_pitch}] MY
set script_right [expr {$core_left + $width_64}]

# Place the replay buffer as two facing pairs, centred in the west half above the lanes
# Each pair faces a logic channel for its write data, hold buffers and read
# registers. The pairs stand back to back, so only the halo separates them.
set pair_width [expr {2 * $width_128 + $channel}]
set replay_width [expr {2 * $pair_width + 2 * $halo}]
set replay_left [snap [expr {($core_left + $notch_x - $margin) / 2 - $replay_width / 2}] $grid_x down]
set replay_left [expr {max($replay_left, [snap [expr {$script_right + $channel}] $grid_x up])}]
set replay_bottom [snap [expr {[lowest_above_regions $replay_left [expr {$replay_left + $replay_width}] $core_bottom] + $halo}] $grid_y up]
if {$replay_bottom + $height_128 > $core_top} {
  error "macro_place: the replay buffer does not fit above the lanes"
}
set x $replay_left
foreach bank {b0 b1} {
  put_macro [find_macro fakeram_256x128 u_replay.u_ram_${bank}_lo.*] $x $replay_bottom MY
  set x [snap [expr {$x + $width_128 + $channel}] $grid_x up]
  put_macro [find_macro fakeram_256x128 u_replay.u_ram_${bank}_hi.*] $x $replay_bottom R0
  set x [snap [expr {$x + $width_128 + 2 * $halo}] $grid_x up]
}

# Stack the capture memories two high above the notch, one facing pair per bank
# Bank 1 stands against the east edge and bank 0 west of it. The tag stack
# comes last, facing west towards the hub.
set capture_y [snap [expr {$core_top - $stack_pitch - $height_64}] $grid_y down]
if {$capture_y < $notch_y + $margin + $halo} {
  error "macro_place: the capture stacks do not fit above the notch"
}
set x [snap [expr {$core_right - $width_64}] $grid_x down]
foreach bank {b1 b0} {
  put_macro [find_macro fakeram_256x64 u_capture.u_data_${bank}_w2.*] $x $capture_y R0
  put_macro [find_macro fakeram_256x64 u_capture.u_data_${bank}_w3.*] $x [expr {$capture_y + $stack_pitch}] R0
  set x [snap [expr {$x - $channel - $width_64}] $grid_x down]
  put_macro [find_macro fakeram_256x64 u_capture.u_data_${bank}_w0.*] $x $capture_y MY
  put_macro [find_macro fakeram_256x64 u_capture.u_data_${bank}_w1.*] $x [expr {$capture_y + $stack_pitch}] MY
  set x [snap [expr {$x - 2 * $halo - $width_64}] $grid_x down]
}
set x [snap [expr {$x + $width_64 - $width_32}] $grid_x down]
put_macro [find_macro fakeram7_256x32 u_capture.u_tag_b0.*] $x $capture_y R0
put_macro [find_macro fakeram7_256x32 u_capture.u_tag_b1.*] $x [expr {$capture_y + $stack_pitch}] R0
if {$x < $notch_x} {
  error "macro_place: the capture stacks reach west of the notch"
}
