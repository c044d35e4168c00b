# Clock tree preparation

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set margin [expr {[$core xMin] - [$die xMin]}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Estimate clock wires on M5
# The platform's clock estimate assumes 51 ohm/um. The tree is routed on M4
# to M7, and M5 is the typical layer of its long runs.
set_wire_rc -clock -layer M5

# Move a cell to a point, for the legalizer to snap to its row
proc place_clock_cell {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# Root every clock at its pin
# The muxes stand just inside their pins. The tree builder moves a clock
# cell that drives a tree to the middle of its loads (the core_clk mux went
# 120 um south in run-5, behind an unbuffered wire from the pin), so each
# mux below drives one trunk buffer beside it and the trees start there.
set core_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set root_x [[$core_pin getBBox] xMin]
set root_y [expr {[$core yMax] - 4 * $row_height}]
set cfg_pin [lindex [[$block findBTerm cfg_clk] getBPins] 0]
set cfg_x [[$cfg_pin getBBox] xMin]
set tx_x [expr {$notch_x - $margin - [ord::microns_to_dbu 4.32]}]
set tx_y [expr {[$core yMin] + 4 * $row_height}]
place_clock_cell [$block findInst u_core_clk_mux.u_cell] $root_x $root_y
place_clock_cell [$block findInst u_cfg_clk_mux.u_cell] $cfg_x $root_y
place_clock_cell [$block findInst u_tx_clk_mux.u_cell] $tx_x $tx_y

# Release any lane region left
# The lanes' clock trees and repair buffers belong inside the regions,
# which the legalizer would refuse to non-members (DPL-0036 on the tree's
# dummy loads in run-5). The regions are normally released before
# legalization already.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
puts "cts: lane regions released"

# Trunk cells
set ::trunk_cells {}
set ::trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ::drive_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set ::delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set ::pin_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Return a point moved off any macro, to the macro's nearest side
proc off_macros {x y} {
  set halo [ord::microns_to_dbu 1.0]
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $halo && $x < $x1 + $halo && $y > $y0 - $halo && $y < $y1 + $halo} {
      set moves [list [list [expr {$x0 - $halo}] $y] [list [expr {$x1 + $halo}] $y] \
        [list $x [expr {$y0 - $halo}]] [list $x [expr {$y1 + $halo}]]]
      set best {}
      set best_distance inf
      foreach move $moves {
        set distance [expr {abs([lindex $move 0] - $x) + abs([lindex $move 1] - $y)}]
        if {$distance < $best_distance} {
          set best $move
          set best_distance $distance
        }
      }
      return $best
    }
  }
  return [list $x $y]
}

# Add a clock buffer at a point, driven by a net, and return its output net
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  lassign [off_macros $x $y] x y
  set inst [odb::dbInst_create $block $master $name]
  place_clock_cell $inst $x $y
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::trunk_cells $name
  return $output
}

# Return the centre of a list of {iterm x y}
proc centre {sinks} {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  set count [llength $sinks]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Build a trunk by halving the sinks at their median, level by level
# Each half gets a buffer at its centre, so every tap below the trunk has
# the same number of buffers above it and the same number of sinks below
# it, and the tree builder then gives every tap a tree of the same depth.
proc build_trunk {name sinks levels input} {
  lassign [centre $sinks] x y
  set output [clock_buffer $name $::trunk_master $x $y $input]
  if {$levels == 0} {
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $output
      dict set ::tap_of [[$iterm getInst] getName] [$output getName]
    }
    lappend ::tap_nets $output
    lappend ::taps [list [$output getName] $x $y]
    return
  }
  set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -real [lmap sink $sinks {lindex $sink 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  build_trunk ${name}_0 [lrange $sorted 0 [expr {$half - 1}]] [expr {$levels - 1}] $output
  build_trunk ${name}_1 [lrange $sorted $half end] [expr {$levels - 1}] $output
}

# Collect a clock's sinks from its mux output
proc mux_sinks {mux} {
  set net [[[ord::get_db_block] findInst $mux] findITerm Y]
  set net [$net getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  return [list $net $sinks]
}

# Drive a clock's trunk from its mux through a buffer beside the mux
proc trunk_root {mux name} {
  set inst [[ord::get_db_block] findInst $mux]
  lassign [$inst getLocation] x y
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  return [clock_buffer $name $::drive_master $x [expr {$y - [ord::microns_to_dbu 1.08]}] $net]
}

set ::tap_nets {}
set ::taps {}
set ::tap_of [dict create]

# Give every macro clock pin its own buffer beside the pin
# A macro clock pin loads 25 fF, and in the first trial one tree buffer
# drove three capture macros of a stack, whose clock then arrived 190 ps
# after it. The pin buffers stay out of the tree builder's reach. The
# replay macros' buffers join a core_clk tap once the tree is built, and a
# bank's buffers hang on one driver beside the bank's clock gate.
set ::held_clock_pins {}
set bank_drivers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "cts: macro [$inst getName] has no connected clock pin"
  }
  set gate ""
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
    }
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set name [$inst getName]_clock
  if {$gate eq ""} {
    $iterm disconnect
    $iterm connect [clock_buffer $name $::pin_master $x $y ""]
    lappend ::held_clock_pins [list $name $x $y]
    continue
  }
  set gate_name [$gate getName]
  if {![dict exists $bank_drivers $gate_name]} {
    lassign [$gate getLocation] gate_x gate_y
    dict set bank_drivers $gate_name [clock_buffer ${gate_name}_drive $::trunk_master \
      $gate_x [expr {$gate_y - [ord::microns_to_dbu 1.08]}] [[$gate findITerm GCLK] getNet]]
  }
  $iterm disconnect
  $iterm connect [clock_buffer $name $::pin_master $x $y [dict get $bank_drivers $gate_name]]
}
puts "cts: [llength $::trunk_cells] macro clock buffers"

# Build the core_clk trunk from the north pin
# Thirty-two taps of about 357 sinks each. A repeater halfway to the trunk's
# first branch keeps the 190 um run from the pin sharp.
lassign [mux_sinks u_core_clk_mux.u_cell] core_net core_sinks
set core_levels 5
set core_drive [trunk_root u_core_clk_mux.u_cell core_clk_trunk_drive]
lassign [centre $core_sinks] centre_x centre_y
lassign [[$block findInst u_core_clk_mux.u_cell] getLocation] mux_x mux_y
set core_repeat [clock_buffer core_clk_trunk_repeat $::drive_master \
  [expr {($mux_x + $centre_x) / 2}] [expr {($mux_y + $centre_y) / 2}] $core_drive]
build_trunk core_clk_trunk $core_sinks $core_levels $core_repeat

# Delay cfg_clk to meet core_clk
# cfg_clk has 255 sinks against core_clk's 11,411, so its own tree is
# shorter by the core trunk's depth. A chain of small buffers beside the
# mux makes up the difference (stages from the trial on run-5's placement).
lassign [mux_sinks u_cfg_clk_mux.u_cell] cfg_net cfg_sinks
set cfg_stages 12
set cfg_chain [trunk_root u_cfg_clk_mux.u_cell cfg_clk_trunk_drive]
lassign [[$block findInst u_cfg_clk_mux.u_cell] getLocation] cfg_mux_x cfg_mux_y
for {set stage 0} {$stage < $cfg_stages} {incr stage} {
  set cfg_chain [clock_buffer cfg_clk_delay_$stage $::delay_master \
    [expr {$cfg_mux_x + ($stage + 1) * [ord::microns_to_dbu 1.08]}] [expr {$cfg_mux_y - [ord::microns_to_dbu 1.08]}] $cfg_chain]
}
build_trunk cfg_clk_trunk $cfg_sinks 1 $cfg_chain

# Build the tx_clk trunk from the notch corner
# Its four taps split the lane band's FIFO read sides along both arms.
lassign [mux_sinks u_tx_clk_mux.u_cell] tx_net tx_sinks
set tx_drive [trunk_root u_tx_clk_mux.u_cell tx_clk_trunk_drive]
build_trunk tx_clk_trunk $tx_sinks 2 $tx_drive
puts "cts: [llength $::trunk_cells] trunk buffers, [llength $::tap_nets] taps"
foreach tap $::taps {
  lassign $tap name x y
  puts [format "cts: tap %-36s at (%.1f %.1f) %d sinks" $name [expr {$x / $dbu}] [expr {$y / $dbu}] \
    [expr {[llength [[$block findNet $name] getITerms]] - 1}]]
}

# Note each replay macro clock buffer's nearest core_clk tap
set ::held_pins {}
foreach entry $::held_clock_pins {
  lassign $entry name pin_x pin_y
  set best ""
  set best_distance inf
  foreach tap $::taps {
    lassign $tap tap_name x y
    if {![string match "core_clk*" $tap_name]} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $tap_name
      set best_distance $distance
    }
  }
  lappend ::held_pins [list $name $best]
}
puts "cts: [llength $::held_pins] replay macro clock buffers held out of the tree"

# Connect the new cells to the supplies
global_connect

# Build trees below the taps and the lanes' muxes only
set tree_roots [lmap net $::tap_nets {$net getName}]
foreach inst [$block getInsts] {
  if {[string match {*u_rx_clk_mux.u_cell} [$inst getName]]} {
    lappend tree_roots [[[$inst findITerm Y] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $tree_roots " "]]
puts "cts: trees below [llength $tree_roots] nets"
