# Clock tree preparation

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set margin [expr {[$core xMin] - [$die xMin]}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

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
# mux below drives one buffer beside it and the trees start there.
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

# Swap the three tree muxes to SLVT
# The RTL instantiates the RVT AO22x2, which took 41 ps at SS in run-13's
# tree, a tenth of core_clk's insertion. The SLVT cell has the same
# footprint and pins.
foreach mux {u_core_clk_mux.u_cell u_cfg_clk_mux.u_cell u_tx_clk_mux.u_cell} {
  set inst [$block findInst $mux]
  set master [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster [regsub {_R$} $master _SL]]
}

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

# Tree cells
# The trees are SLVT, whose buffers were about a fifth faster than LVT at
# SS on the same nets (cts-t1 against run-13's tree). They are about 700
# cells, well inside the SLVT share.
set ::tree_cells {}
set ::drive_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set ::leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set ::delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set ::pin_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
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
  lappend ::tree_cells $name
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

# Split sinks into a power of two of groups of equal count
# Each cut is at the median across the group's longer side.
proc split_sinks {sinks parts} {
  if {$parts == 1} {
    return [list $sinks]
  }
  set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -real [lmap sink $sinks {lindex $sink 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] [expr {$parts / 2}]] \
    [split_sinks [lrange $sorted $half end] [expr {$parts / 2}]]]
}

# Split a leaf group that spreads too far into two leaves
# A leaf group whose sinks span more than ::leaf_spread_um (width plus
# height) is split in two along its longer side, at its widest gap when
# that gap is a third of the span or more, else at the median. Both leaves
# hang on the same branch, so every sink keeps its number of buffers above
# it. Run-16's leaf core_clk_tree_3_1_0_7 drove a column of registers and
# a few 22 to 28 um away, whose clock pins had 71.7 ps of slew at TT
# against 60 ps. Returns the group whole when it is narrow enough.
# Only the widest group of each branch may split. Run-17 split every wide
# group, and the 20 branches left with 9 to 14 leaves took up to 59 ps to
# their leaves' outputs on the extracted route, against 26 ps for a branch
# of eight, which put core_clk's latest register 20 ps behind run-16's.
set ::leaf_spread_um 20
set ::leaf_may_split 0
proc split_wide_leaf {sinks} {
  set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -real [lmap sink $sinks {lindex $sink 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {$width + $height <= [ord::microns_to_dbu $::leaf_spread_um]} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set span [expr {max($width, $height)}]
  set sorted [lsort -real -index $axis $sinks]
  set cut [expr {[llength $sorted] / 2}]
  set widest 0
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set gap_cut $index
    }
  }
  if {$widest * 3 >= $span} {
    set cut $gap_cut
  }
  return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}

# Build a tree with a buffer at the centre of every group
# Each level splits its group into the next fanout's count of groups of
# equal count, so every sink has the same number of buffers above it and
# every leaf buffer about the same load. A leaf buffer stands at its sinks'
# centroid. A branch buffer stands midway across its groups' centres, so
# that its wires to them are about equally long. At the centroid, one
# quarter of core_clk came about 20 ps behind the other three (cts-t4). Masters go by level, root first. The levels are
# recorded so that macro clocks can join the tree above the leaves.
proc build_tree {name sinks fanouts masters input {level 0}} {
  if {$level == [llength $fanouts] && [llength $sinks] > 1 && $::leaf_may_split} {
    set ::leaf_may_split 0
    set parts [split_wide_leaf $sinks]
    if {[llength $parts] == 2} {
      build_tree ${name}_n [lindex $parts 0] $fanouts $masters $input $level
      build_tree ${name}_f [lindex $parts 1] $fanouts $masters $input $level
      return
    }
  }
  lassign [centre $sinks] x y
  if {$level < [llength $fanouts]} {
    set centres [lmap group [split_sinks $sinks [lindex $fanouts $level]] {centre $group}]
    set xs [lmap point $centres {lindex $point 0}]
    set ys [lmap point $centres {lindex $point 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  }
  set master [[ord::get_db] findMaster [lindex $masters $level]]
  set output [clock_buffer $name $master $x $y $input]
  dict lappend ::tree_levels $level [list $output $x $y]
  if {$level == [llength $fanouts]} {
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $output
    }
    return
  }
  # Mark the widest leaf group of the branch
  set groups [split_sinks $sinks [lindex $fanouts $level]]
  set widest -1
  if {$level + 1 == [llength $fanouts]} {
    set widest_spread [ord::microns_to_dbu $::leaf_spread_um]
    set index 0
    foreach group $groups {
      set xs [lmap sink $group {lindex $sink 1}]
      set ys [lmap sink $group {lindex $sink 2}]
      set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {$spread > $widest_spread} {
        set widest $index
        set widest_spread $spread
      }
      incr index
    }
  }
  set index 0
  foreach group $groups {
    set ::leaf_may_split [expr {$index == $widest}]
    build_tree ${name}_$index $group $fanouts $masters $output [expr {$level + 1}]
    incr index
  }
}

# Return the net of the nearest tree buffer of a level
proc nearest_branch {level x y} {
  set best ""
  set best_distance inf
  foreach branch [dict get $::tree_levels $level] {
    lassign $branch net branch_x branch_y
    set distance [expr {abs($x - $branch_x) + abs($y - $branch_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Move a leaf's far sinks to the nearest leaf of the same tree
# The median cuts can leave a sink in a group whose other members stand far
# from it: in run-16 u_tx_path.u_pipeline.beat_b[131] stood 22 um from its
# leaf buffer core_clk_tree_3_1_0_7, whose group spread 28 um across, and
# 16 clock pins there had 71.7 ps of slew at TT against 60 ps. A sink more
# than limit_um from its leaf goes to the nearest other leaf that is at
# most half as far and drives fewer than max_loads pins. Every leaf is at
# the same depth, so the sink keeps its number of buffers above it.
proc reattach_far_sinks {level limit_um max_loads} {
  set limit [ord::microns_to_dbu $limit_um]
  set leaves {}
  set loads [dict create]
  foreach entry [dict get $::tree_levels $level] {
    set net [lindex $entry 0]
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
      } else {
        incr count
      }
    }
    lappend leaves [list $net $x $y]
    dict set loads [$net getName] $count
  }
  set moved 0
  foreach leaf $leaves {
    lassign $leaf net x y
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      set own [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$own <= $limit} {
        continue
      }
      set best ""
      set best_distance inf
      foreach other $leaves {
        lassign $other other_net other_x other_y
        if {$other_net eq $net || [dict get $loads [$other_net getName]] >= $max_loads} {
          continue
        }
        set distance [expr {abs($sink_x - $other_x) + abs($sink_y - $other_y)}]
        if {$distance < $best_distance} {
          set best $other_net
          set best_distance $distance
        }
      }
      if {$best ne "" && $best_distance <= $own / 2} {
        $iterm disconnect
        $iterm connect $best
        dict incr loads [$net getName] -1
        dict incr loads [$best getName]
        incr moved
      }
    }
  }
  puts "cts: $moved sinks moved to a nearer leaf at level $level"
}

# Collect a clock's sinks from its mux output, clock gates apart
proc mux_sinks {mux} {
  set net [[[ord::get_db_block] findInst $mux] findITerm Y]
  set net [$net getNet]
  set sinks {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates [list $iterm $x $y]
    } else {
      lappend sinks [list $iterm $x $y]
    }
  }
  return [list $sinks $gates]
}

# Drive a clock's tree from its mux through a buffer beside the mux
proc tree_drive {mux name} {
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

# Give every macro clock pin its own buffer beside the pin
# A macro clock pin loads 25 fF, and in the first trial one tree buffer
# drove three capture macros of a stack, whose clock then arrived 190 ps
# after it. A bank's buffers hang on one driver beside the bank's clock
# gate. The replay macros' buffers join the core_clk tree once it is built.
set replay_buffers {}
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
    lappend replay_buffers [list $name $x $y]
    continue
  }
  set gate_name [$gate getName]
  if {![dict exists $bank_drivers $gate_name]} {
    lassign [$gate getLocation] gate_x gate_y
    dict set bank_drivers $gate_name [clock_buffer ${gate_name}_drive $::leaf_master \
      $gate_x [expr {$gate_y - [ord::microns_to_dbu 1.08]}] [[$gate findITerm GCLK] getNet]]
  }
  $iterm disconnect
  $iterm connect [clock_buffer $name $::pin_master $x $y [dict get $bank_drivers $gate_name]]
}
puts "cts: [llength $::tree_cells] macro clock buffers"

# Build the core_clk tree from the north pin
# A repeater halfway to the middle of the sinks keeps the 190 um run from
# the pin sharp. Levels of four, four, four and eight then give 512 leaf
# buffers of about 22 registers each, seven buffers behind the mux. Levels
# of four, eight and sixteen (cts-t1) left nets of 150 to 205 um in the
# sparse north, whose registers came last.
set ::tree_levels [dict create]
lassign [mux_sinks u_core_clk_mux.u_cell] core_sinks core_gates
set core_drive [tree_drive u_core_clk_mux.u_cell core_clk_drive]
lassign [centre $core_sinks] centre_x centre_y
lassign [[$block findInst u_core_clk_mux.u_cell] getLocation] mux_x mux_y
set repeat_x [expr {($mux_x + $centre_x) / 2}]
set repeat_y [expr {($mux_y + $centre_y) / 2}]
set core_repeat [clock_buffer core_clk_repeat $::drive_master $repeat_x $repeat_y $core_drive]
set core_fanouts {4 4 4 8}
set core_masters {BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
build_tree core_clk_tree $core_sinks $core_fanouts $core_masters $core_repeat
set leaf_level [llength $core_fanouts]
reattach_far_sinks $leaf_level 10 28

# Hang each replay macro buffer two levels above the leaves
# The pin buffer stands in for the two levels below, so the macro is
# clocked with the registers around it.
foreach entry $replay_buffers {
  lassign $entry name x y
  set net [nearest_branch [expr {$leaf_level - 2}] $x $y]
  [[$block findInst $name] findITerm A] connect $net
  puts [format "cts: %-36s clock on %s" $name [$net getName]]
}

# Feed the bank clock gates from the repeater
# Gate, bank driver and pin buffer take 110 to 150 ps at SS, four tree
# levels, so a gate on a leaf net would clock its macros far behind the
# registers. Each gate gets a buffer beside the repeater and one beside
# the gate, so that the long run between them stays off the tree's nets.
# Two more buffers beside the repeater delay the banks by about 30 ps. In
# run-17 the placer put capture bank 0's gate beside u_capture.u_tag_b0,
# whose clock then came 108.6 ps before the latest register at SS. The
# macros' own paths had 49 ps of setup and 87 ps of hold slack or more,
# and one buffer moved them 14.7 ps later at the tree stage (cts-q2).
set feed_offset 1
foreach entry $core_gates {
  lassign $entry iterm x y
  set gate_name [[$iterm getInst] getName]
  set feed_y [expr {$repeat_y + $feed_offset * [ord::microns_to_dbu 1.08]}]
  set feed [clock_buffer ${gate_name}_feed $::leaf_master $repeat_x $feed_y $core_repeat]
  set delay $feed
  foreach stage {1 2} {
    set delay [clock_buffer ${gate_name}_delay_$stage $::leaf_master \
      [expr {$repeat_x + $stage * [ord::microns_to_dbu 3]}] $feed_y $delay]
  }
  $iterm disconnect
  $iterm connect [clock_buffer ${gate_name}_local $::leaf_master $x [expr {$y + [ord::microns_to_dbu 1.08]}] $delay]
  incr feed_offset
  puts [format "cts: %-36s clock from %s" $gate_name [$feed getName]]
}
puts "cts: core_clk tree of [llength [dict get $::tree_levels $leaf_level]] leaves, [llength $core_sinks] sinks"

# Build the cfg_clk tree and delay it to meet core_clk
# cfg_clk has 255 sinks against core_clk's 11,400, so its tree is two
# levels shallower and its pin nearer its sinks. A chain of small buffers
# beside the mux makes up the difference. The chain is SLVT like the trees:
# seven LVT stages matched core_clk at SS but ran 35 ps ahead of it at FF
# (cts-t2), where cells speed up more than the tree's wires, and the worst
# hold miss was then a cfg_clk to core_clk path.
set ::tree_levels [dict create]
lassign [mux_sinks u_cfg_clk_mux.u_cell] cfg_sinks cfg_gates
set cfg_stages 10
set cfg_chain [tree_drive u_cfg_clk_mux.u_cell cfg_clk_drive]
lassign [[$block findInst u_cfg_clk_mux.u_cell] getLocation] cfg_mux_x cfg_mux_y
for {set stage 0} {$stage < $cfg_stages} {incr stage} {
  set cfg_chain [clock_buffer cfg_clk_delay_$stage $::delay_master \
    [expr {$cfg_mux_x + ($stage + 1) * [ord::microns_to_dbu 1.08]}] [expr {$cfg_mux_y - [ord::microns_to_dbu 1.08]}] $cfg_chain]
}
build_tree cfg_clk_tree [concat $cfg_sinks $cfg_gates] {4 4} {BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} $cfg_chain
reattach_far_sinks 2 10 28
puts "cts: cfg_clk tree of [llength [dict get $::tree_levels 2]] leaves, [llength $cfg_sinks] sinks"

# Build the tx_clk tree from the notch corner
set ::tree_levels [dict create]
lassign [mux_sinks u_tx_clk_mux.u_cell] tx_sinks tx_gates
set tx_drive [tree_drive u_tx_clk_mux.u_cell tx_clk_drive]
build_tree tx_clk_tree [concat $tx_sinks $tx_gates] {4 8} {BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} $tx_drive
reattach_far_sinks 2 10 28
puts "cts: tx_clk tree of [llength [dict get $::tree_levels 2]] leaves, [llength $tx_sinks] sinks"

# Move each lane mux to the middle of its registers
# The tree builder moves the mux there anyway, and the scan_clk branches
# below must reach it in its final place.
foreach inst [$block getInsts] {
  if {![string match {*u_rx_clk_mux.u_cell} [$inst getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  place_clock_cell $inst [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

# Remove the buffers below a port and return its loads as {iterm x y}
proc port_loads {port} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  set buffers {}
  set loads {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lassign [$inst getLocation] x y
        lappend loads [list $iterm $x $y]
      }
    }
  }
  foreach load $loads {
    [lindex $load 0] disconnect
  }
  foreach inst $buffers {
    odb::dbInst_destroy $inst
  }
  foreach net [lrange $nets 1 end] {
    odb::dbNet_destroy $net
  }
  return $loads
}

# Build a port's net to the clock muxes as a small tree
# A buffer beside the pin drives one buffer at the centre of the loads in
# the north half and, through a repeater, a tree of four branches over the
# loads in the lane band. Masters go drive first, branch second.
proc mux_port_tree {port y masters} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set half [expr {[[$block getDieArea] yMax] / 2}]
  set north {}
  set band {}
  foreach load [port_loads $port] {
    if {[lindex $load 2] > $half} {
      lappend north $load
    } else {
      lappend band $load
    }
  }
  lassign $masters drive_master branch_master
  set drive [clock_buffer ${port}_drive [[ord::get_db] findMaster $drive_master] $x $y [$bterm getNet]]
  lassign [centre $north] north_x north_y
  set split [clock_buffer ${port}_north [[ord::get_db] findMaster $branch_master] $north_x $north_y $drive]
  foreach load $north {
    [lindex $load 0] connect $split
  }
  lassign [centre $band] band_x band_y
  set repeat [clock_buffer ${port}_repeat [[ord::get_db] findMaster $drive_master] \
    [expr {($x + $band_x) / 2}] [expr {($y + $band_y) / 2}] $drive]
  set ::tree_levels [dict create]
  build_tree ${port}_tree $band {4} $masters $repeat
  puts "cts: $port to [llength $north] loads in the north and [llength $band] in the band"
}

# Build the scan_clk tree
# Placement repair buffered scan_clk as a data net, since func has no
# scan_clk, and left the core_clk mux 97 um further from the shared buffer
# than the cfg_clk mux. The north buffer stands midway between the two
# muxes, so that in shift their trees keep the balance that they have from
# their own pins in func.
mux_port_tree scan_clk $root_y {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# Buffer scan_mode
# scan_mode is held constant in func, and repair leaves a constant net
# alone, so it ran unbuffered from the north pin to every mux (1.99 ns of
# slew at the lane muxes at SS in run-13). It follows scan_clk's branches
# as a data net.
mux_port_tree scan_mode $root_y {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
foreach net [$block getNets] {
  if {[string match scan_mode_*_net [$net getName]]} {
    $net setSigType SIGNAL
  }
}

puts "cts: [llength $::tree_cells] buffers built"

# Connect the new cells to the supplies
global_connect

# Build the lane trees below the lanes' muxes only
set tree_roots {}
foreach inst [$block getInsts] {
  if {[string match {*u_rx_clk_mux.u_cell} [$inst getName]]} {
    lappend tree_roots [[[$inst findITerm Y] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $tree_roots " "]]
puts "cts: trees below [llength $tree_roots] nets"
