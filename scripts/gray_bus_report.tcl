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

# Return {clock edge_time arrival} for the latest arrival of a clock at a pin, of the named clock or any
proc clock_arrival {pin transition {wanted ""}} {
  set latest {}
  set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} {
      continue
    }
    if {$wanted ne "" && $clock ne $wanted} {
      continue
    }
    set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    set arrival [$path arrival]
    # Registers launch and capture an ideal clock at its edge, although the timer also carries network delay to their clock pins.
    if {![[sta::find_clock $clock] is_propagated]} {
      set arrival $edge_time
    }
    if {![llength $latest] || $arrival > [lindex $latest 2]} {
      set latest [list $clock $edge_time $arrival]
    }
  }
  $paths finish
  return $latest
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
    set arrivals {}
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
      set worst {}
      foreach transition {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition max]
        if {$path ne "NULL" && (![llength $worst] || [$path arrival] > [lindex $worst 0])} {
          set worst [list [$path arrival] $path]
        }
      }
      set launch_pin ""
      if {[llength $worst]} {
        foreach step [[lindex $worst 1] pins] {
          if {[get_full_name $step] in $start_names} {
            set launch_pin $step
            break
          }
        }
      }
      if {$launch_pin eq ""} {
        lappend problems "bit $bit has no launching register"
        continue
      }
      if {[llength $starts] > 1} {
        lappend problems "bit $bit has [llength $starts] launch points"
      }

      # Take clock arrivals at both registers
      set launch [clock_arrival $launch_pin [active_transition $launch_pin]]
      set capture_pin [clock_pin $cell]
      if {$capture_pin eq ""} {
        lappend problems "bit $bit has no clock on its first stage"
        continue
      }
      set capture [clock_arrival $capture_pin [active_transition $capture_pin] $capture_clock]
      if {[lindex $launch 0] ne $launch_clock} {
        lappend problems "bit $bit is launched by '[lindex $launch 0]'"
        continue
      }
      if {![llength $capture]} {
        lappend problems "bit $bit is not clocked by $capture_clock"
        continue
      }
      set delay [ps [expr {[lindex $worst 0] - [lindex $launch 2]}]]
      set launch_latency [ps [expr {[lindex $launch 2] - [lindex $launch 1]}]]
      set capture_latency [ps [expr {[lindex $capture 2] - [lindex $capture 1]}]]
      set arrival [expr {$launch_latency + $delay - $capture_latency}]
      lappend delays $delay
      lappend arrivals $arrival
      lappend bit_rows [list $bus $bit [sta::get_full_name [$launch_pin instance]] $name $delay $launch_latency $capture_latency $arrival]
    }

    # Grade the bus
    if {$bits ne {0 1 2 3 4}} {
      lappend problems "bits found: $bits"
    }
    set worst_delay [expr {[llength $delays] ? [tcl::mathfunc::max {*}$delays] : ""}]
    set spread [expr {[llength $arrivals] ? [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] : ""}]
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
      reasons $reasons problems $problems]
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
puts $out "Delay is the late data delay from the launching register's clock pin to that D pin, clock-to-output included and clock latency excluded."
puts $out "Arrival is the launch clock latency plus that delay, minus the capture clock latency at the bit's first-stage flop, where a latency is the late arrival of the register's active clock edge measured from the clock's source edge."
puts $out "Spread is the latest minus the earliest arrival over a bus's bits. Limits: delay $limit_delay ps, spread $limit_spread ps. Times in ps."
puts $out ""
set row_format "%-34s %-10s %-10s %9s %7s %9s %7s  %s"
puts $out [format $row_format Bus Launch Capture "Delay" Limit Spread Limit Result]
set failed 0
set all_reasons {}
dict for {bus info} $buses {
  set reasons [dict get $info reasons]
  set result [expr {[llength $reasons] ? "FAIL ([join $reasons {, }])" : "PASS"}]
  if {[llength $reasons]} {
    incr failed
    lappend all_reasons {*}$reasons
  }
  puts $out [format $row_format $bus [dict get $info launch] [dict get $info capture] [figure [dict get $info delay]] \
    [figure $limit_delay] [figure [dict get $info spread]] [figure $limit_spread] $result]
}
dict for {bus clocks} $missing_buses {
  puts $out [format $row_format $bus {*}$clocks - [figure $limit_delay] - [figure $limit_spread] "FAIL (not found)"]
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
set bit_format "%-34s %3s  %-52s %-52s %8s %8s %8s %8s"
puts $out [format $bit_format Bus Bit "Launch register" "First stage" Delay Launch Capture Arrival]
foreach row $bit_rows {
  lassign $row bus bit launch_name stage_name delay launch_latency capture_latency arrival
  puts $out [format $bit_format $bus $bit $launch_name $stage_name [figure $delay] [figure $launch_latency] \
    [figure $capture_latency] [figure $arrival]]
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
