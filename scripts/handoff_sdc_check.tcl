# Constraint readback

source [file join [file dirname [info script]] handoff_port_timing.tcl]

proc say {message} {
  puts "handoff_sdc_check: $message"
  flush stdout
}

# Stop, or pass an expected failure
proc give_up {reason message} {
  if {[info exists ::env(EXPECT_FAIL)] && $::env(EXPECT_FAIL) eq $reason} {
    say "$reason failed as expected: $message"
    exit 0
  }
  puts stderr "handoff_sdc_check: FAIL $reason: $message"
  exit 1
}

# Check the settings
foreach name {NETLIST SPEF CORNER SDC TABLE FAKERAM_LIB_DIR SEQ_LIB_DIR FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up input "$name is not set"
  }
}
set reference [expr {[info exists ::env(REFERENCE)] ? $::env(REFERENCE) : ""}]
set libraries [handoff_libraries $::env(FLOW_HOME) $::env(SEQ_LIB_DIR) $::env(FAKERAM_LIB_DIR) $::env(CORNER)]
foreach file [concat $::env(NETLIST) $::env(SPEF) $::env(SDC) $libraries $reference] {
  if {![file isfile $file]} {
    give_up input "$file does not exist"
  }
}

# Refuse a plain SDC that sources a file or calls a procedure
# Only the block's own constraints may use the sign-off tool's sdc.tcl.
if {$reference ne ""} {
  set stream [open $::env(SDC)]
  set number 0
  foreach line [split [read $stream] \n] {
    incr number
    if {[regexp {^\s*source\s} $line] || [regexp {\m(at_mean_arrival|mean_clock_arrival|proc)\M} $line]} {
      close $stream
      give_up source "$::env(SDC) line $number needs a file or procedure that is not plain SDC: $line"
    }
  }
  close $stream
}

# Read cells, netlist and parasitics
foreach file $libraries {
  read_liberty $file
}
say "reading $::env(NETLIST)"
if {[catch {read_verilog $::env(NETLIST)} message] || [catch {link_design d2dx_port} message]} {
  give_up link $message
}
say "reading $::env(SPEF)"
set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(SPEF)
sta::set_path_divider /

# Record the port budgets
# Each command reaches the timer unchanged. The record gives the plain SDC
# its budget commands, with the reference register named where there is one.
set ::budgets {}
proc record_budget {command arguments} {
  set reference ""
  set at [lsearch -exact $arguments -reference_pin]
  if {$at >= 0} {
    set reference [get_full_name [lindex [lindex $arguments $at+1] 0]]
    set arguments [lreplace $arguments $at [expr {$at + 1}]]
  }
  sta::parse_key_args $command arguments keys {-clock} flags \
    {-rise -fall -max -min -clock_fall -add_delay -source_latency_included -network_latency_included}
  if {![info exists keys(-clock)]} {
    give_up sdc "$command without -clock"
  }
  set words {}
  foreach flag {-rise -fall -max -min -clock_fall -add_delay -source_latency_included -network_latency_included} {
    if {[info exists flags($flag)] && $flags($flag)} {
      lappend words $flag
    }
  }
  lassign $arguments delay objects
  set clock [get_name [get_clocks $keys(-clock)]]
  lappend ::budgets [list $command $words $clock $delay $reference [lmap object $objects {get_full_name $object}]]
}
if {$reference eq ""} {
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::handoff_$command
    proc ::$command {args} [format {
      record_budget %1$s $args
      ::handoff_%1$s {*}$args
    } $command]
  }
}

# Read the constraints
# Recovery, removal and clock gating checks are on, as in sign-off. The
# block's own constraints measure the clock arrival on the built trees.
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set ::clock_tree_built 1
say "reading $::env(SDC)"
if {[catch {read_sdc $::env(SDC)} message]} {
  give_up sdc $message
}
if {$reference eq ""} {
  set_propagated_clock [all_clocks]
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    give_up sdc "clock [get_name $clock] is not propagated"
  }
}

# Find the worst slack of each path group
set rows {}
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  set row [list group $group]
  foreach side {max min} {
    set slacks [lmap end [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1] {$end slack}]
    lappend row [expr {[llength $slacks] ? [format %.2f [expr {[tcl::mathfunc::min {*}$slacks] / 1e-12}]] : "-"}]
  }
  lappend rows $row
}

# Find the worst slack of each port group
# A port group is a bus or a single port.
set port_groups {}
set ports [[sta::top_instance] pin_iterator]
while {[$ports has_next]} {
  set pin [$ports next]
  if {[sta::pin_direction $pin] ni {input output}} {
    continue
  }
  set name [regsub {\[\d+\]$} [get_full_name $pin] {}]
  foreach side {max min} {
    set slack [port_time_ps [get_property $pin slack_$side]]
    dict lappend port_groups $name,$side $slack
  }
}
$ports finish
foreach key [lsort [dict keys $port_groups]] {
  lassign [split $key ,] name side
  if {$side ne "max"} {
    continue
  }
  set row [list ports $name]
  foreach side {max min} {
    set slacks [lsearch -all -inline -not [dict get $port_groups $name,$side] -]
    lappend row [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "-"}]
  }
  lappend rows $row
}

# Count the endpoints and list the unconstrained ones
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set unconstrained [lsort [lmap line [split $text \n] {
  expr {[regexp {^\s+(\S+)$} $line -> name] ? $name : [continue]}
}]]
if {[llength $unconstrained] == 0 && [string trim $text] ne ""} {
  give_up report "cannot read check_setup: [string range $text 0 200]"
}
set endpoints [sta::endpoint_count]
lappend rows [list endpoints all $endpoints -]
lappend rows [list endpoints unconstrained [llength $unconstrained] -]
foreach name $unconstrained {
  lappend rows [list unconstrained $name - -]
}
say "[expr {$endpoints - [llength $unconstrained]}] of $endpoints endpoints constrained"

# Write the plain constraints
# They are the timer's own commands, with each port budget as the block's
# constraints give it and its reference register named in a comment.
if {$reference eq "" && [info exists ::env(PLAIN)]} {
  set written $::env(PLAIN).written
  write_sdc -no_timestamp -digits 4 $written
  set stream [open $written]
  set lines [split [string trimright [read $stream] \n] \n]
  close $stream
  file delete $written
  set stream [open $::env(PLAIN) w]
  puts $stream "# d2dx_port constraints at corner $::env(CORNER)"
  puts $stream "# Written by scripts/handoff_sdc_check.tcl from [file tail $::env(SDC)] on the final"
  puts $stream "# netlist and this corner's extraction. The clocks are propagated."
  foreach line $lines {
    if {![regexp {^(set_input_delay|set_output_delay) } $line]} {
      puts $stream $line
    }
  }
  puts $stream ""
  puts $stream "# Port budgets"
  foreach budget $::budgets {
    lassign $budget command words clock delay pin names
    set direction [expr {$command eq "set_input_delay" ? "after" : "before"}]
    if {$pin eq ""} {
      puts $stream "# $delay ps $direction $clock at the block's pin"
      set reference_words ""
    } else {
      set early [pin_clock_arrival [get_pins $pin] $clock min]
      set late [pin_clock_arrival [get_pins $pin] $clock max]
      puts $stream "# $delay ps $direction $clock at $pin, the register nearest the clock's mean"
      puts $stream "# arrival, which the clock reaches [format %.2f $early] ps (early) to [format %.2f $late] ps (late) after the pin"
      set reference_words [format { -reference_pin [get_pins {%s}]} $pin]
    }
    set flags [expr {[llength $words] ? " [join $words]" : ""}]
    puts $stream [format {%s%s -clock [get_clocks {%s}]%s %s [get_ports {%s}]} \
      $command $flags $clock $reference_words $delay [join $names]]
  }
  close $stream
  say "wrote $::env(PLAIN), [llength $::budgets] port budgets"
}

# Write the table
set stream [open $::env(TABLE) w]
puts $stream "# kind\tname\tsetup\thold"
foreach row $rows {
  puts $stream [join $row \t]
}
close $stream
say "wrote $::env(TABLE), [llength $rows] rows"
if {$reference eq ""} {
  exit 0
}

# Compare with the block's own constraints
proc read_rows {file} {
  set found {}
  set stream [open $file]
  foreach line [split [string trimright [read $stream] \n] \n] {
    if {[string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 4} {
      give_up table "unparsed line in $file: $line"
    }
    dict set found [lrange $fields 0 1] [lrange $fields 2 3]
  }
  close $stream
  return $found
}
set own [read_rows $reference]
set plain [read_rows $::env(TABLE)]
set limit 1.0
set differences {}
foreach key [lsort -unique [concat [dict keys $own] [dict keys $plain]]] {
  if {![dict exists $own $key] || ![dict exists $plain $key]} {
    lappend differences "[join $key] only in [expr {[dict exists $own $key] ? "the block's constraints" : "the plain SDC"}]"
    continue
  }
  foreach own_value [dict get $own $key] plain_value [dict get $plain $key] side {setup hold} {
    if {$own_value eq $plain_value} {
      continue
    }
    if {$own_value eq "-" || $plain_value eq "-" || abs($own_value - $plain_value) > $limit} {
      lappend differences "[join $key] $side: $own_value with the block's constraints, $plain_value with the plain SDC"
    }
  }
}
say "compared [dict size $own] rows with $reference"
if {[llength $differences]} {
  foreach line [lrange $differences 0 19] {
    say $line
  }
  give_up compare "[llength $differences] rows differ by more than $limit ps or in their endpoints"
}
say "every path group, port group and endpoint agrees within $limit ps"
if {[info exists ::env(EXPECT_FAIL)] && $::env(EXPECT_FAIL) ne ""} {
  say "expected failure on $::env(EXPECT_FAIL) not seen"
  exit 1
}
exit 0
