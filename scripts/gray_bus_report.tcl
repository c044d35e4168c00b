# Gray pointer bus report

set script gray_bus_report
set limit_delay 600.0
set limit_spread 120.0
set lanes 16
set expected_buses [expr {4 * $lanes}]
set expected_bits [expr {5 * $expected_buses}]

# Read the settings and load the design
source [file join [file dirname [info script]] report_session.tcl]

if {$tree_cells} {
  set_propagated_clock [all_clocks]
  set clocks "propagated through $tree_cells clock buffers and inverters"
} else {
  set clocks "ideal, since the database has no clock tree"
}
say "clocks $clocks"

# Estimate parasitics once the clocks are set
# The estimate leaves out the nets of ideal clocks, so it must follow set_propagated_clock.
if {$spef eq ""} {
  say "estimating parasitics from placement"
  source [file join $platform setRC.tcl]
  estimate_parasitics -placement
}

# Time the design so that arrivals can be read at any pin
sta::worst_slack_cmd max

# Return the clock pin transition that launches the register
proc active_transition {pin} {
  set transition rise
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $transition
}

# Return the clock paths at a pin as {transition clock mark arrival path}, for the latest (max) or earliest (min) arrivals
proc clock_paths {pin transitions min_max} {
  set found {}
  foreach transition $transitions {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition $min_max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} {
        lappend found [list $transition $clock $mark [$path arrival] $path]
      }
    }
    $paths finish
  }
  return $found
}

# Return {clock mark edge_time latency pins} for the latest (max) or earliest (min) arrival of a clock edge at a register clock pin
# Registers launch and capture an ideal clock at its edge, although the timer also carries network delay to their clock pins.
proc clock_arrival {pin transition min_max wanted {wanted_mark ""}} {
  set chosen {}
  foreach found [clock_paths $pin $transition $min_max] {
    lassign $found -> clock mark arrival path
    if {$clock ne $wanted || ($wanted_mark ne "" && $mark ne $wanted_mark)} {
      continue
    }
    if {![llength $chosen] || ($min_max eq "max" ? $arrival > [lindex $chosen 0] : $arrival < [lindex $chosen 0])} {
      set chosen [list $arrival $mark $path]
    }
  }
  if {![llength $chosen]} {
    return {}
  }
  lassign $chosen arrival mark path
  set clock_object [sta::find_clock $wanted]
  set edge_time [$clock_object time [expr {$mark eq "^" ? "rise" : "fall"}]]
  set latency [expr {[$clock_object is_propagated] ? [ps [expr {$arrival - $edge_time}]] : 0.0}]
  return [list $wanted $mark $edge_time $latency [lreverse [$path pins]]]
}

# Return the late less the early arrival of a clock edge at a pin on two register clock paths
# The pin is the last that both paths pass, and the edge keeps one transition there on a unate tree.
proc common_path_credit {late_pins early_pins clock mark} {
  if {![[sta::find_clock $clock] is_propagated]} {
    return [list 0.0 ""]
  }
  set common ""
  foreach late $late_pins early $early_pins {
    if {$late ne $early || $late eq ""} {
      break
    }
    set common $late
  }
  if {$common eq ""} {
    return [list "" "no common clock pin"]
  }
  set arrivals {}
  foreach min_max {max min} {
    set matches {}
    foreach found [clock_paths $common {rise fall} $min_max] {
      lassign $found transition found_clock found_mark arrival
      if {$found_clock eq $clock && $found_mark eq $mark} {
        dict lappend matches $transition $arrival
      }
    }
    if {[dict size $matches] != 1} {
      return [list "" "clock edge has [dict size $matches] transitions at [get_full_name $common]"]
    }
    set values [lindex [dict values $matches] 0]
    dict set arrivals $min_max [expr {$min_max eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
  }
  return [list [ps [expr {[dict get $arrivals max] - [dict get $arrivals min]}]] ""]
}

# Return {arrival clock mark path} of the latest (max) or earliest (min) data arrival at a pin
proc data_arrival {pin min_max} {
  set chosen {}
  foreach transition {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition $min_max]
    if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark]} {
      continue
    }
    set arrival [$path arrival]
    if {![llength $chosen] || ($min_max eq "max" ? $arrival > [lindex $chosen 0] : $arrival < [lindex $chosen 0])} {
      set chosen [list $arrival $clock $mark $path]
    }
  }
  return $chosen
}

proc data_pin {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      return $pin
    }
  }
  return ""
}

proc clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      return $pin
    }
  }
  return ""
}

proc bit_of {name} {
  if {[regexp {stage1\[(\d+)\]} $name -> bit]} {
    return $bit
  }
  return -1
}

# Measure every bit
set buses {}
set missing_buses {}
set bit_rows {}
set bits_found 0
for {set lane 0} {$lane < $lanes} {incr lane} {
  say "lane $lane"
  foreach {unit pointer launch_clock capture_clock} [list \
      u_rx_lane wr_gray rx_clk_$lane core_clk \
      u_rx_lane rd_gray core_clk rx_clk_$lane \
      u_tx_lane wr_gray core_clk tx_clk \
      u_tx_lane rd_gray tx_clk core_clk] {
    set bus [format {gen_lane[%d].%s.%s} $lane $unit $pointer]
    set first_stage [get_cells -quiet [format {gen_lane[%d].%s.u_%s_sync.stage1*} $lane $unit $pointer]]
    if {![llength $first_stage]} {
      dict set missing_buses $bus [list $launch_clock $capture_clock]
      continue
    }
    set problems {}
    set delays {}
    set timing {}
    set bits {}
    foreach cell [lsort -command {apply {{a b} {expr {[bit_of [get_full_name $a]] - [bit_of [get_full_name $b]]}}}} $first_stage] {
      set name [get_full_name $cell]
      set bit [bit_of $name]
      lappend bits $bit
      incr bits_found
      set pin [data_pin $cell]
      if {$pin eq ""} {
        lappend problems "bit $bit has no D pin"
        continue
      }

      # Trace the launching register from the D pin
      set starts [get_fanin -to $pin -startpoints_only -flat]
      set start_names [lmap start $starts {get_full_name $start}]
      set late [data_arrival $pin max]
      set early [data_arrival $pin min]
      if {![llength $late] || ![llength $early]} {
        lappend problems "bit $bit has no data arrival"
        continue
      }
      set launch_pin ""
      foreach step [[lindex $late 3] pins] {
        if {[get_full_name $step] in $start_names} {
          set launch_pin $step
          break
        }
      }
      if {$launch_pin eq ""} {
        lappend problems "bit $bit has no launching register"
        continue
      }
      if {[llength $starts] > 1} {
        lappend problems "bit $bit has [llength $starts] launch points"
      }
      if {[lindex $late 1] ne $launch_clock || [lindex $early 1] ne $launch_clock} {
        lappend problems "bit $bit is launched by '[lindex $late 1]' late and '[lindex $early 1]' early"
        continue
      }
      if {[lindex $late 2] ne [lindex $early 2]} {
        lappend problems "bit $bit is launched by different edges late and early"
        continue
      }

      # Take late and early clock arrivals at both registers
      set launch_mark [lindex $late 2]
      set launch_transition [active_transition $launch_pin]
      set launch_late [clock_arrival $launch_pin $launch_transition max $launch_clock $launch_mark]
      set launch_early [clock_arrival $launch_pin $launch_transition min $launch_clock $launch_mark]
      set capture_pin [clock_pin $cell]
      if {$capture_pin eq ""} {
        lappend problems "bit $bit has no clock on its first stage"
        continue
      }
      set capture_transition [active_transition $capture_pin]
      set capture_late [clock_arrival $capture_pin $capture_transition max $capture_clock]
      set capture_early [clock_arrival $capture_pin $capture_transition min $capture_clock [lindex $capture_late 1]]
      if {![llength $launch_late] || ![llength $launch_early]} {
        lappend problems "bit $bit has no $launch_clock arrival at its launching register"
        continue
      }
      if {![llength $capture_late] || ![llength $capture_early]} {
        lappend problems "bit $bit is not clocked by $capture_clock"
        continue
      }
      set edge_time [lindex $launch_late 2]
      set delay_late [expr {[ps [expr {[lindex $late 0] - $edge_time}]] - [lindex $launch_late 3]}]
      set delay_early [expr {[ps [expr {[lindex $early 0] - $edge_time}]] - [lindex $launch_early 3]}]
      set arrival_late [expr {[lindex $launch_late 3] + $delay_late - [lindex $capture_early 3]}]
      set arrival_early [expr {[lindex $launch_early 3] + $delay_early - [lindex $capture_late 3]}]
      lappend delays $delay_late
      dict set timing $bit [dict create late $arrival_late early $arrival_early \
        launch_late [lindex $launch_late 4] launch_early [lindex $launch_early 4] \
        capture_late [lindex $capture_late 4] capture_early [lindex $capture_early 4] \
        launch_mark $launch_mark capture_mark [lindex $capture_late 1]]
      lappend bit_rows [list $bus $bit [sta::get_full_name [$launch_pin instance]] $name \
        [lindex $launch_late 3] [lindex $launch_early 3] $delay_late $delay_early \
        [lindex $capture_early 3] [lindex $capture_late 3] $arrival_late $arrival_early]
    }

    # Grade every pair of bits, the late arrival of one against the early arrival of the other
    # A pair's clock paths are one wire and cell up to the last pin they share, so the late and early reading there is credited back.
    set spread ""
    set spread_pair {}
    set spread_credit ""
    dict for {late_bit late_timing} $timing {
      dict for {early_bit early_timing} $timing {
        lassign [common_path_credit [dict get $late_timing launch_late] [dict get $early_timing launch_early] \
          $launch_clock [dict get $late_timing launch_mark]] launch_credit launch_problem
        lassign [common_path_credit [dict get $early_timing capture_late] [dict get $late_timing capture_early] \
          $capture_clock [dict get $late_timing capture_mark]] capture_credit capture_problem
        if {$launch_credit eq "" || $capture_credit eq ""} {
          lappend problems "bits $late_bit and $early_bit: [string trim "$launch_problem $capture_problem"]"
          continue
        }
        set credit [expr {$launch_credit + $capture_credit}]
        set pair_spread [expr {[dict get $late_timing late] - [dict get $early_timing early] - $credit}]
        if {$spread eq "" || $pair_spread > $spread} {
          set spread $pair_spread
          set spread_pair [list $late_bit $early_bit]
          set spread_credit $credit
        }
      }
    }

    # Grade the bus
    if {$bits ne {0 1 2 3 4} || [dict size $timing] != 5} {
      lappend problems "bits found: $bits"
    }
    set worst_delay [expr {[llength $delays] ? [tcl::mathfunc::max {*}$delays] : ""}]
    set reasons {}
    if {[llength $problems]} {
      lappend reasons trace
    }
    if {$worst_delay eq "" || $worst_delay > $limit_delay} {
      lappend reasons delay
    }
    if {$spread eq "" || $spread > $limit_spread} {
      lappend reasons spread
    }
    dict set buses $bus [dict create launch $launch_clock capture $capture_clock delay $worst_delay spread $spread \
      pair $spread_pair credit $spread_credit reasons $reasons problems $problems]
  }
}

proc figure {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.1f $value]
}

# Write the report
file mkdir [file dirname $report]
set out [open $report w]
puts $out "Gray pointer bus report, d2dx_port"
puts $out ""
puts $out "Database:    $database"
puts $out "Corner:      $corner, Liberty [join [lmap flavour [lsort [dict keys $flavours]] {string cat $flavour VT}] {, }] $corner_tag"
puts $out "Parasitics:  $parasitics"
puts $out "Constraints: $sdc"
puts $out "Clocks:      $clocks"
puts $out ""
puts $out "Each bit's launching register is found by tracing the fan-in of its first synchronizer stage's D pin."
puts $out "Delay is the data delay from the launching register's clock pin to that D pin, clock-to-output included and clock latency excluded, late (max) or early (min)."
puts $out "A latency is the arrival of a register's active clock edge measured from the clock's source edge, late (max) or early (min)."
puts $out "A bit's late arrival is its late launch latency plus its late delay less its early capture latency."
puts $out "Its early arrival is its early launch latency plus its early delay less its late capture latency."
puts $out "Spread is the largest, over every pair of bits (a bit with itself included), of one bit's late arrival less the other's early arrival,"
puts $out "less the late minus early arrival at the last pin that their launch clock paths share and at the last pin that their capture clock paths share."
puts $out "Pair names the late and the early bit of the largest, and Credit what was taken off it for the shared clock paths."
puts $out "Limits: delay $limit_delay ps (late), spread $limit_spread ps. Times in ps."
puts $out ""
set row_format "%-34s %-10s %-10s %9s %7s %9s %7s %5s %7s  %s"
puts $out [format $row_format Bus Launch Capture "Delay" Limit Spread Limit Pair Credit Result]
set failed 0
set all_reasons {}
dict for {bus info} $buses {
  set reasons [dict get $info reasons]
  set result [expr {[llength $reasons] ? "FAIL ([join $reasons {, }])" : "PASS"}]
  if {[llength $reasons]} {
    incr failed
    lappend all_reasons {*}$reasons
  }
  set pair [expr {[llength [dict get $info pair]] ? [join [dict get $info pair] >] : "-"}]
  puts $out [format $row_format $bus [dict get $info launch] [dict get $info capture] [figure [dict get $info delay]] \
    [figure $limit_delay] [figure [dict get $info spread]] [figure $limit_spread] $pair [figure [dict get $info credit]] $result]
}
dict for {bus clocks} $missing_buses {
  puts $out [format $row_format $bus {*}$clocks - [figure $limit_delay] - [figure $limit_spread] - - "FAIL (not found)"]
}
set problems {}
dict for {bus info} $buses {
  foreach problem [dict get $info problems] {
    lappend problems "$bus: $problem"
  }
}
if {[llength $problems]} {
  puts $out ""
  puts $out "Tracing problems:"
  foreach problem $problems {
    puts $out "  $problem"
  }
}
puts $out ""
set bit_format "%-34s %3s  %-52s %-52s %8s %8s %8s %8s %8s %8s %8s %8s"
puts $out [format $bit_format "" "" "" "" "Launch" "" "Delay" "" "Capture" "" "Arrival" ""]
puts $out [format $bit_format Bus Bit "Launch register" "First stage" late early late early early late late early]
foreach row $bit_rows {
  lassign $row bus bit launch_name stage_name launch_late launch_early delay_late delay_early capture_early capture_late arrival_late arrival_early
  puts $out [format $bit_format $bus $bit $launch_name $stage_name [figure $launch_late] [figure $launch_early] \
    [figure $delay_late] [figure $delay_early] [figure $capture_early] [figure $capture_late] [figure $arrival_late] [figure $arrival_early]]
}
puts $out ""
if {[dict size $buses] < $expected_buses || $bits_found < $expected_bits} {
  lappend all_reasons count
}
set all_reasons [lsort -unique $all_reasons]
set verdict [expr {[llength $all_reasons] ? "FAIL" : "PASS"}]
set summary "$verdict: [expr {[dict size $buses] - $failed}] of $expected_buses buses pass ([dict size $buses] found, $bits_found of $expected_bits bits), corner $corner"
if {[llength $all_reasons]} {
  append summary ", failing on [join $all_reasons {, }]"
}
puts $out $summary
close $out
say $summary
say "report in $report"

finish $verdict $all_reasons
