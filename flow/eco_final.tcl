# Threshold swaps on the final database

# The post-route ECO repairs setup before it routes the nets of the cells
# that it changed, and that route costs slack: in run-19 the ECO ended at
# +10.2 ps on its own extraction, and sign-off read -8.5 ps on
# u_tx_path.u_pipeline.beat_d[191] to lane_write_word[14] after the route.
# A threshold swap keeps each cell's footprint and pins, so it needs no
# routing, and the final extraction stays valid for the swapped cells.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

# Read the final extraction at both corners
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set hold_before [sta::endpoint_violation_count min]

# Count the routed nets without wires
proc unrouted_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

# Note each cell's footprint before the swaps
set block [ord::get_db_block]
set unrouted_before [unrouted_nets $block]
set footprints [dict create]
set before [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict set before [$inst getName] $master
  dict set footprints [$inst getName] [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]
}

# Swap thresholds on paths within the margin
# The margin covers the difference between the flow's extraction and
# sign-off's, which was 5.8 ps on run-18's worst path.
set margin 15
if {[info exists ::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Open an incremental global route for the swaps, and never close it
# Without it the router's callback crashed the session at the first swap
# (run-19, grt::GRouteDbCbk::instItermsDirty). Closing it destroyed the
# detailed wires of the 85 nets of the 35 swapped cells, which sign-off's
# lvs check found open in run-19's first final ECO. A swap moves no pin,
# so the wires stay as they are.
global_route -start_incremental
if {[sta::worst_slack_cmd max] < $margin} {
  repair_timing -setup -setup_margin $margin -sequence "vt_swap" -verbose
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Refuse any change of footprint or a new hold miss
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $footprints $name]} {
    error "eco_final: new cell $name"
  }
  set master [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(L|R|SL)$} $master {}] ne [dict get $footprints $name]} {
    error "eco_final: $name changed footprint to $master"
  }
  if {[dict get $before $name] ne $master} {
    incr swapped
  }
}
puts "eco_final: $swapped cells swapped to another threshold"
set unrouted_after [unrouted_nets $block]
puts "eco_final: $unrouted_before nets without wires before the swaps, $unrouted_after after"
if {$unrouted_after > $unrouted_before} {
  error "eco_final: the swaps left nets without wires"
}
set hold_after [sta::endpoint_violation_count min]
puts "eco_final: $hold_before hold violations before the swaps, $hold_after after"
if {$hold_after > $hold_before} {
  error "eco_final: the swaps added hold violations"
}

# Write the final views again
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
puts "eco_final: final database, DEF and netlist written"
