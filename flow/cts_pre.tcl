# Clock tree preparation

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set margin [expr {[$core xMin] - [$die xMin]}]

# Estimate clock wires on M5
# The platform's clock estimate assumes 51 ohm/um. The tree is routed on M4
# to M7, and M5 is the typical layer of its long runs.
set_wire_rc -clock -layer M5

# Move a clock mux to a point, for the legalizer to snap to its row
proc place_clock_mux {name x y} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "cts: clock mux $name not found"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "cts: %-28s at (%.2f %.2f)" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Root core_clk and cfg_clk side by side below their north pins
# Both trees then start from one point, so their trunks have the same length
# and the synchronous core_clk to cfg_clk paths see matched insertion.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set root_x [[$core_pin getBBox] xMin]
set root_y [expr {[$core yMax] - 4 * $row_height}]
place_clock_mux u_core_clk_mux.u_cell $root_x $root_y
place_clock_mux u_cfg_clk_mux.u_cell [expr {$root_x + [ord::microns_to_dbu 2.16]}] $root_y

# Root tx_clk in the corner square at the notch's foot
# The tx_clk pin enters there, and the lane band runs west along the south
# edge and north up the notch side from it, so both arms start at the root.
place_clock_mux u_tx_clk_mux.u_cell [expr {$notch_x - $margin - [ord::microns_to_dbu 4.32]}] \
  [expr {[$core yMin] + 4 * $row_height}]

# Release the lane regions
# The regions have kept each lane's logic behind its pins through placement.
# The lanes' clock trees and repair buffers belong inside them, which the
# legalizer would refuse to non-members (DPL-0036 on the tree's dummy loads
# in run-5), so the regions are removed and the cells stay where they are.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
puts "cts: lane regions released"

# Hold the SRAM clock pins of core_clk out of the tree
# The tree builder gives macros on a register net a tree of their own,
# clocked well ahead of the registers around them. Those clock pins are
# disconnected here and joined to the register tree's nearest leaf after
# it is built. A macro behind a bank clock gate stays on the gate's output,
# whose only loads are the bank's macros, so the builder gives that net a
# small tree of its own below the gate (unbuffered, the gate's output
# reached the far stack 1.1 ns late in run-5).
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "cts: macro [$inst getName] has no connected clock pin"
  }
  set gated 0
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gated 1
    }
  }
  if {$gated} {
    continue
  }
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "cts: [llength $::sram_clock_pins] macro clock pins held out of the tree"
