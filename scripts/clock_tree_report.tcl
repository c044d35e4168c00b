# Clock tree report

set script clock_tree_report
set limit_insertion 350.0
set limit_skew 80.0
set lanes 16

# Read the settings and load the design
source [file join [file dirname [info script]] report_session.tcl]

set trial [expr {[setting TRIAL 0] ne "0"}]
say "$tree_cells clock buffers and inverters"
if {!$tree_cells && !$trial} {
  set summary "FAIL: the database has no clock buffers or inverters, so it has no clock tree and insertion and skew are not meaningful (TRIAL=1 reports them anyway)"
  file mkdir [file dirname $report]
  set out [open $report w]
  puts $out "Clock tree report, d2dx_port"
  puts $out ""
  puts $out "Database:    $database"
  puts $out ""
  puts $out $summary
  close $out
  say $summary
  finish FAIL tree
}

# Propagate every clock
set_propagated_clock [all_clocks]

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

# Return {clock {mark arrival path}} with the latest arrival of each clock at a pin
proc clock_arrivals {pin transition} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
      continue
    }
    if {![dict exists $found $clock] || [$path arrival] > [lindex [dict get $found $clock] 1]} {
      dict set found $clock [list $mark [$path arrival] $path]
    }
  }
  $paths finish
  return $found
}

# Return the arrival of a clock edge at its source port
proc port_arrival {clock mark} {
  set transition [expr {$mark eq "^" ? "rise" : "fall"}]
  set source [lindex [[sta::find_clock $clock] sources] 0]
  set arrivals [clock_arrivals $source $transition]
  if {![dict exists $arrivals $clock]} {
    return [[sta::find_clock $clock] time $transition]
  }
  return [lindex [dict get $arrivals $clock] 1]
}

# Count the buffers and inverters on a clock path
proc tree_cells_on {path} {
  set count 0
  foreach pin [$path pins] {
    if {[$pin is_top_level_port] || ![$pin is_driver]} {
      continue
    }
    set cell [[$pin instance] liberty_cell]
    if {$cell ni {"" NULL} && ([$cell is_buffer] || [$cell is_inverter])} {
      incr count
    }
  }
  return $count
}

# Take the clock arrival at every sink
say "reading clock arrivals at the sinks"
set sinks {}
set port_times {}
foreach pin [all_registers -clock_pins] {
  dict for {clock latest} [clock_arrivals $pin [active_transition $pin]] {
    lassign $latest mark arrival path
    if {![dict exists $port_times $clock,$mark]} {
      dict set port_times $clock,$mark [port_arrival $clock $mark]
    }
    set latency [ps [expr {$arrival - [dict get $port_times $clock,$mark]}]]
    dict lappend sinks $clock [list [get_full_name $pin] $latency $path]
  }
}

# Grade each clock
set clock_names [list core_clk cfg_clk]
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend clock_names rx_clk_$lane
}
lappend clock_names tx_clk
set results {}
foreach clock $clock_names {
  set reasons {}
  set notes {}
  if {![dict exists $sinks $clock]} {
    dict set results $clock [dict create count 0 reasons missing notes [list "no sinks, or no clock of this name"]]
    continue
  }
  set ordered [lsort -real -index 1 [dict get $sinks $clock]]
  lassign [lindex $ordered 0] earliest_pin earliest
  lassign [lindex $ordered end] latest_pin latest latest_path
  set skew [expr {$latest - $earliest}]
  set depth [tree_cells_on $latest_path]
  if {!$depth} {
    lappend reasons tree
  }
  if {$latest > $limit_insertion} {
    lappend reasons insertion
  }
  set skew_limit [expr {$clock eq "tx_clk" ? "" : $limit_skew}]
  if {$skew_limit ne "" && $skew > $skew_limit} {
    lappend reasons skew
  }

  # Keep each receive clock inside its own lane
  # The latch at the tail of lane k's scan chain stands beside the lane's
  # last flop and is clocked with it, so it counts as the lane's.
  if {[regexp {^rx_clk_(\d+)$} $clock -> lane]} {
    set outside 0
    foreach sink $ordered {
      set name [lindex $sink 0]
      if {![string match [format {gen_lane\[%d\].*} $lane] $name] && ![string match "scan_out_latch_$lane/*" $name]} {
        incr outside
      }
    }
    if {$outside} {
      lappend reasons lane
      lappend notes "$outside sinks outside gen_lane\[$lane\]"
    }
  }
  lappend notes "earliest $earliest_pin" "latest $latest_pin"
  dict set results $clock [dict create count [llength $ordered] depth $depth earliest $earliest latest $latest \
    skew $skew skew_limit $skew_limit reasons $reasons notes $notes]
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
puts $out "Clock tree report, d2dx_port"
puts $out ""
puts $out "Database:    $database"
puts $out "Corner:      $corner, Liberty [join [lmap flavour [lsort [dict keys $flavours]] {string cat $flavour VT}] {, }] $corner_tag"
puts $out "Parasitics:  $parasitics"
puts $out "Constraints: $sdc"
puts $out "Clocks:      propagated, $tree_cells clock buffers and inverters in the database"
if {!$tree_cells} {
  puts $out ""
  puts $out "TRIAL: the database has no clock tree, so the figures below are not meaningful."
}
puts $out ""
puts $out "Sinks are the clock pins of flip-flops, latches and macros that the clock reaches under the constraints read. Integrated clock gates are nodes of the tree, so their clock pins are not sinks, and the registers behind them are."
puts $out "A sink's latency is the late arrival of its active clock edge minus that edge's arrival at the clock port, so source latency and the port's driver are not counted."
puts $out "Insertion is the latest latency of the clock, and skew is the latest minus the earliest. A receive clock reaches only its own lane, so its skew is the skew within the lane."
puts $out "Tree cells counts the buffers and inverters between the port and the latest sink. Limits: insertion $limit_insertion ps, skew $limit_skew ps (tx_clk insertion only). Times in ps."
puts $out ""
set row_format "%-10s %6s %5s %9s %9s %6s %7s %6s  %s"
puts $out [format $row_format Clock Sinks Tree Earliest Insertion Limit Skew Limit Result]
set failed 0
set all_reasons {}
dict for {clock info} $results {
  set reasons [dict get $info reasons]
  set result [expr {[llength $reasons] ? "FAIL ([join $reasons {, }])" : "PASS"}]
  if {[llength $reasons]} {
    incr failed
    lappend all_reasons {*}$reasons
  }
  if {![dict get $info count]} {
    puts $out [format $row_format $clock 0 - - - [figure $limit_insertion] - - $result]
    continue
  }
  puts $out [format $row_format $clock [dict get $info count] [dict get $info depth] [figure [dict get $info earliest]] \
    [figure [dict get $info latest]] [figure $limit_insertion] [figure [dict get $info skew]] \
    [figure [dict get $info skew_limit]] $result]
}

# Compare the synchronous pair
if {[dict exists $sinks core_clk] && [dict exists $sinks cfg_clk]} {
  set latencies [lmap sink [concat [dict get $sinks core_clk] [dict get $sinks cfg_clk]] {lindex $sink 1}]
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  puts $out ""
  puts $out [format "core_clk and cfg_clk together: latencies %.1f to %.1f ps, skew %.1f ps (not graded)" $low $high [expr {$high - $low}]]
}
puts $out ""
puts $out "Sinks:"
dict for {clock info} $results {
  foreach note [dict get $info notes] {
    puts $out "  $clock: $note"
  }
}
puts $out ""
set all_reasons [lsort -unique $all_reasons]
set verdict [expr {[llength $all_reasons] ? "FAIL" : "PASS"}]
set summary "$verdict: [expr {[dict size $results] - $failed}] of [dict size $results] clocks pass, corner $corner"
if {!$tree_cells} {
  append summary ", TRIAL without a clock tree"
}
if {[llength $all_reasons]} {
  append summary ", failing on [join $all_reasons {, }]"
}
puts $out $summary
close $out
say $summary
say "report in $report"

finish $verdict $all_reasons
