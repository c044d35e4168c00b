# Threshold swaps on the final database

# The post-route ECO repairs setup before it routes the nets of the cells
# that it changed, and that route costs slack: in run-19 the ECO ended at
# +10.2 ps on its own extraction, and sign-off read -8.5 ps on
# u_tx_path.u_pipeline.beat_d[191] to lane_write_word[14] after the route.
# A threshold swap keeps each cell's footprint and pins, so it needs no
# routing, and the final extraction stays valid for the swapped cells.
# This session only chooses the swaps and writes them to a list, because a
# swap here also destroys the wires of the cell's nets (below);
# flow/eco_final_apply.py makes them on the database.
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

# Note each cell's footprint before the swaps
# The procs below read these tables, and ORFS may source this script
# inside a proc, so they are global.
global before footprints clock_cells
set block [ord::get_db_block]
set footprints [dict create]
set before [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict set before [$inst getName] $master
  dict set footprints [$inst getName] [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]
}

# Set the setup margin
# Sign-off reads the same extraction as this session, and 18 ps keeps its
# worst setup at SS above run-19's +15.8 ps.
set margin 18
if {[info exists ::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Open an incremental global route for the swaps
# Without it the router's callback crashed the session at the first swap
# (run-19, grt::GRouteDbCbk::instItermsDirty). With it, the callback
# destroyed the detailed wires of the 85 nets of the 35 swapped cells,
# which sign-off's lvs check found open in run-19's first final ECO.
global_route -start_incremental
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst_before [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Find the clock tree's cells
set clock_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}

# Take back every change but a threshold swap
# The kit's Liberty has no cell_footprint, so the resizer counts every cell
# of one function as the same footprint. Its threshold repair turned the
# delay cell hold6532 (HB4xp67) on a scan_out path into a BUFx4 on run-20,
# and power recovery with -match_cell_footprint sized INVx2 to INVx1, which
# moves pins. With logic_only, flops, latches, clock gates and clock tree
# cells are taken back as well.
proc take_back_changes {logic_only} {
  set kept 0
  set taken_back 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set original [dict get $::before $name]
    if {$master eq $original} {
      continue
    }
    set same_size [expr {[regsub {_ASAP7_75t_(L|R|SL)$} $master {}] eq [dict get $::footprints $name]}]
    set protected [expr {$logic_only && ([regexp {^(SDF|DFF|DHL|DLL|ICG)} $original] || [dict exists $::clock_cells $name])}]
    if {$same_size && !$protected} {
      incr kept
    } else {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$original] 0]
      incr taken_back
    }
  }
  return [list $kept $taken_back]
}

# Swap logic cells to a higher threshold where setup allows
# Power recovery ignores -setup_margin here and keeps a change while the
# worst slack stays above half its start (15.8 to 8.0 ps on run-20). Flops
# and latches are left alone because their scan input hold rises by up to
# 3.4 ps at FF from LVT to RVT, so only logic off the clock slows down and
# hold gets no worse. The setup repair below restores the margin.
repair_timing -recover_power 100 -match_cell_footprint -verbose
lassign [take_back_changes 1] kept taken_back
puts "eco_final: power recovery kept $kept threshold swaps and took back $taken_back other changes"

# Take back the swaps of drivers over the slew limit
# Recovery does not check slew. In run-21 it swapped the BUFx2 _095444_,
# which drives ten loads, from SLVT to RVT, and sign-off read 331.5 ps at SS
# on them against 320 ps.
for {set round 0} {$round < 3} {incr round} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -format end
  set slew_report [sta::redirect_string_end]
  set slew_drivers [dict create]
  foreach line [split $slew_report "\n"] {
    if {[regexp {^\s*(\S+/\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin_name]} {
      foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set name [$inst getName]
        if {[[$inst getMaster] getName] ne [dict get $before $name]} {
          dict set slew_drivers $name 1
        }
      }
    }
  }
  if {![dict size $slew_drivers]} {
    break
  }
  foreach name [dict keys $slew_drivers] {
    replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $before $name]] 0]
  }
  puts "eco_final: [dict size $slew_drivers] swaps over the slew limit taken back"
}

# Swap thresholds down on paths within the margin
# The repair's last phase sizes cells when swaps alone miss the margin
# (BUFx2 to BUFx4 on run-20 at 18 ps), which a routed database can't take.
proc repair_setup_by_threshold {margin} {
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $margin} {
    repair_timing -setup -setup_margin $margin -sequence "vt_swap" -skip_last_gasp -verbose
    lassign [take_back_changes 0] kept taken_back
    puts "eco_final: setup repair took back $taken_back changes that were not threshold swaps"
  }
}
repair_setup_by_threshold $margin

# Take the recovery back whole if setup or hold fell
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco_final: worst setup %.1f to %.1f ps, worst hold %.1f to %.1f ps" \
  $setup_before $setup_after $hold_worst_before $hold_worst_after]
if {$setup_after < min($setup_before, $margin) || $hold_worst_after < $hold_worst_before - 0.1} {
  foreach inst [$block getInsts] {
    set original [dict get $before [$inst getName]]
    if {[[$inst getMaster] getName] ne $original} {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$original] 0]
    }
  }
  puts "eco_final: recovery taken back whole"
  repair_setup_by_threshold $margin
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Refuse any change of footprint or a new hold miss, and list the swaps
set swapped 0
set swaps {}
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
    lappend swaps "$name $master"
  }
}
puts "eco_final: $swapped cells swapped to another threshold"
set hold_after [sta::endpoint_violation_count min]
puts "eco_final: $hold_before hold violations before the swaps, $hold_after after"
if {$hold_after > $hold_before} {
  error "eco_final: the swaps added hold violations"
}

# Write the swap list
set list_file [open $::env(RESULTS_DIR)/6_eco_final_swaps.txt w]
puts $list_file [join $swaps "\n"]
close $list_file
puts "eco_final: swap list written"
