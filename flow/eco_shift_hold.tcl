# Shift hold repair on the routed design

# The flow repairs one mode, func with scan_en left free, where every scan
# path is timed on its functional clock. In shift every register runs on
# scan_clk through the clock muxes, and the tester's ports count from the
# mean scan_clk arrival, so chain heads behind scan_in and the last flops
# before scan_out miss hold there alone (run-9: 38 endpoints at SS, up to
# -81 ps, and scan_out[0] at -79 ps). This stage reads the shift
# constraints, repairs hold on the scan paths and the tester's ports, and
# routes the new buffers' nets. The make target route runs it on
# 5_2_route.odb, after the func repair of flow/eco_hold.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Extract the routed parasitics for both corners
# The kit has one set of RC rules, so both corners read the same SPEF.
set spef $::env(RESULTS_DIR)/5_2_shift_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Read the shift constraints with the built tree
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]

# Keep the repair off functional paths
# The SDFH D pins and the SRAM inputs keep their hold checks in shift, but
# a buffer there would also slow the func paths, which this session does
# not time. Only this repair leaves them out; sign-off times them in both
# modes.
set functional_pins {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] in {CLK SI SE}} {
    continue
  }
  lappend functional_pins $pin
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      lappend functional_pins $pin
    }
  }
}
puts "eco: hold left out at [llength $functional_pins] functional pins"
set_false_path -hold -to $functional_pins

report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -format end -group_path_count 10

# Lock every cell in place before repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Repair hold within a bound
if {[info exists ::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 0.5 -verbose} message]} {
  puts "eco: hold repair stopped at its buffer bound: $message"
}

# Legalize the new buffers and free the rest again
detailed_placement -max_displacement {30 10}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
  } elseif {[dict get $before $name] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: [llength $added] cells added"

# Reroute the nets of the new buffers
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
if {[dict size $touched] > 0} {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "eco: [dict size $touched] nets to route again"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_shift_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}

# Write the database before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/5_2_route.odb

# Time the result with a fresh extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_worst_slack -min -digits 1
report_tns -min -digits 1
