# Clock tree completion and timing repair

set block [ord::get_db_block]

# List the nets of a tree that drive registers, from its root net down
proc tree_leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set drives_sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match {BUF*} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        set drives_sinks 1
      }
    }
    if {$drives_sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Find the driver's location of a net
proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

# Join each held SRAM clock pin to its tree's nearest leaf
# The macro goes on the leaf net whose buffer is nearest to its clock pin,
# so it is clocked with the registers around it.
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set iterm [[$block findInst $inst_name] findITerm clk]
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    error "cts: clock net $net_name of $inst_name is gone"
  }
  lassign [[$iterm getInst] getLocation] pin_x pin_y
  set best $root
  set best_distance inf
  foreach leaf [tree_leaf_nets $root] {
    set location [net_driver_location $leaf]
    if {![llength $location]} {
      continue
    }
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "cts: %-36s clock on %s" $inst_name [$best getName]]
}

# Keep the tree before repair
write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Time with the built tree
# Port budgets count from the mean clock arrival at the registers, which the
# constraints compute once the tree exists, so they are read again here.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# Repair setup, then hold, then legalize
# Hold repair is bounded, because in run-5 it kept adding buffers for
# thousands of iterations without lowering the total.
repair_timing_helper -setup
repair_timing_helper -hold -max_iterations 2000
# Hold buffers in the densest rows need up to about 30 um to find a site,
# beyond the legalizer's default reach (nine of them failed in run-5).
detailed_placement -max_displacement {100 100}
check_placement -verbose
