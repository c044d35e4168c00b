# Gray pointer bus report

set script gray_bus_report
set limit_delay 600.0
set limit_spread 120.0
set lanes 16
set expected_buses [expr {4 * $lanes}]
set expected_bits [expr {5 * $expected_buses}]

proc say {message} {
  puts "$::script: $message"
  flush stdout
}

proc give_up {message} {
  puts stderr "$::script: FAIL: $message"
  exit 1
}

# Exit with the verdict, or pass when every expected failure reason was seen
proc finish {verdict reasons} {
  if {$::expected_failures eq ""} {
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
  }
  set missing {}
  foreach reason $::expected_failures {
    if {$reason ni $reasons} {
      lappend missing $reason
    }
  }
  if {[llength $missing]} {
    say "expected failure on [join $missing {, }] not seen"
    exit 1
  }
  say "expected failure seen: [join $::expected_failures {, }]"
  exit 0
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Check the inputs
foreach name {ODB SDC CORNER REPORT FLOW_HOME} {
  if {[setting $name] eq ""} {
    give_up "$name is not set"
  }
}
set database [setting ODB]
set sdc [setting SDC]
set corner [setting CORNER]
set report [setting REPORT]
set spef [setting SPEF]
set fakeram_dir [setting FAKERAM_LIB_DIR build/fakeram]
set expected_failures [setting EXPECT_FAIL]
set platform [file join [setting FLOW_HOME] platforms asap7]
if {![dict exists {slow SS fast FF} $corner]} {
  give_up "CORNER must be slow or fast, not '$corner'"
}
set corner_tag [dict get {slow SS fast FF} $corner]
foreach file [list $database $sdc] {
  if {![file isfile $file]} {
    give_up "$file does not exist"
  }
}
if {$spef ne "" && ![file isfile $spef]} {
  give_up "$spef does not exist"
}

# Read the layout
say "reading $database"
if {[file extension $database] eq ".def"} {
  read_lef [file join $platform lef asap7_tech_1x_201209.lef]
  foreach flavour {R L SL} {
    read_lef [file join $platform lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_lef [file join $platform lef $macro.lef]
  }
  read_def $database
} else {
  read_db $database
}

# Find the threshold flavours and macros in use
set flavours {}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macros [$master getName] 1
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict set flavours $flavour 1
  }
}
if {![dict size $flavours]} {
  give_up "no ASAP7 standard cells in $database"
}

# Read the Liberty of the corner, in the releases that the flow reads
set libraries {}
foreach flavour [lsort [dict keys $flavours]] {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    set file [file join $platform lib NLDM asap7sc7p5t_${group}_${flavour}VT_${corner_tag}_nldm_$release]
    if {![file isfile $file]} {
      give_up "$file does not exist"
    }
    lappend libraries $file
  }
}
foreach macro [lsort [dict keys $macros]] {
  set file [file join $fakeram_dir $macro.lib]
  if {![file isfile $file]} {
    give_up "$file does not exist (make fakeram-libs)"
  }
  lappend libraries $file
}
say "reading [llength $libraries] Liberty files for the $corner corner"
foreach file $libraries {
  read_liberty $file
}

# Read parasitics and constraints
if {$spef ne ""} {
  say "reading $spef"
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  set parasitics "extracted, $spef"
} else {
  set parasitics "ESTIMATE from placement (estimate_parasitics -placement), not extracted"
}
read_sdc $sdc

# Count buffers and inverters on clock nets
set tree_cells 0
foreach inst [get_cells -hierarchical *] {
  set cell [$inst liberty_cell]
  if {$cell in {"" NULL} || !([$cell is_buffer] || [$cell is_inverter])} {
    continue
  }
  set pins [get_pins -of_objects $inst -filter "direction == input"]
  if {[llength $pins] == 1 && [sta::is_clock [lindex $pins 0]]} {
    incr tree_cells
  }
}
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
