# Timing model readback

source [file join [file dirname [info script]] handoff_port_timing.tcl]

proc say {message} {
  puts "handoff_model_check: $message"
  flush stdout
}

# Stop, or pass an expected failure
proc give_up {reason message} {
  if {[info exists ::env(EXPECT_FAIL)] && $::env(EXPECT_FAIL) eq $reason} {
    say "$reason failed as expected: $message"
    exit 0
  }
  puts stderr "handoff_model_check: FAIL $reason: $message"
  exit 1
}

# Check the settings
foreach name {MODEL_MAX MODEL_MIN WRAPPER SDC BLOCK_TABLE REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up input "$name is not set"
  }
}
foreach name {MODEL_MAX MODEL_MIN WRAPPER SDC BLOCK_TABLE} {
  if {![file isfile $::env($name)]} {
    give_up input "$::env($name) does not exist"
  }
}
set limit [expr {[info exists ::env(LIMIT_PS)] ? $::env(LIMIT_PS) : 5.0}]
set pessimism_share 0.05
set model_table [file rootname $::env(REPORT)].tsv

# Read the max and min models
# The max model serves setup and the min model hold, as a top-level timing
# run reads them.
foreach side {max min} {
  set file $::env(MODEL_[string toupper $side])
  say "reading $file for $side"
  if {[catch {read_liberty -$side $file} message]} {
    give_up read "read_liberty: $message"
  }
}
set cells [get_lib_cells -quiet */d2dx_port]
if {[llength $cells] != 2} {
  give_up read "the two models hold [llength $cells] cells named d2dx_port, not 2"
}
set library [join [lmap cell $cells {get_name [get_property $cell library]}] " and "]

# Link the wrapper
if {[catch {read_verilog $::env(WRAPPER)} message] || [catch {link_design d2dx_port_wrapper} message]} {
  give_up link $message
}
set instance [get_cells u_port]
if {[[$instance cell] liberty_cell] eq "NULL"} {
  give_up link "u_port is not linked to the model"
}

# Check the model's pins
# A model pin without a wrapper port is allowed only when no arc uses it,
# as for the supply pins that write_timing_model lists as inputs.
set missing {}
foreach port [get_ports *] {
  if {![llength [get_pins -quiet u_port/[get_full_name $port]]]} {
    lappend missing [get_full_name $port]
  }
}
if {[llength $missing]} {
  give_up link "[llength $missing] wrapper ports have no model pin, such as [lrange $missing 0 4]"
}
set arc_pins {}
foreach arcs [[[$instance cell] liberty_cell] timing_arc_sets] {
  foreach end {from to} {
    if {[$arcs $end] ne "NULL"} {
      dict set arc_pins [get_name [$arcs $end]] 1
    }
  }
}
set spare {}
foreach pin [get_pins u_port/*] {
  set name [get_property $pin lib_pin_name]
  if {![llength [get_ports -quiet $name]]} {
    if {[dict exists $arc_pins $name]} {
      give_up link "model pin $name has timing arcs and no wrapper port"
    }
    lappend spare $name
  }
}
set connected [expr {[llength [get_pins u_port/*]] - [llength $spare]}]
say "linked u_port to $library, $connected pins connected, [llength $spare] without arcs left open ([join $spare {, }])"

# Apply the block's port budgets
if {[catch {read_sdc $::env(SDC)} message]} {
  give_up sdc $message
}
say "wrote $model_table, [write_port_timing $model_table] ports"

# Find the period of the clock that times each port
set clock_periods {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_periods [get_full_name $source] [get_property $clock period]
  }
}
set port_periods {}
foreach arcs [[[$instance cell] liberty_cell] timing_arc_sets] {
  if {[$arcs from] eq "NULL" || [$arcs to] eq "NULL"} {
    continue
  }
  set clock_pin [get_name [$arcs from]]
  set port [get_name [$arcs to]]
  if {![dict exists $clock_periods $clock_pin]} {
    continue
  }
  set period [dict get $clock_periods $clock_pin]
  if {![dict exists $port_periods $port] || $period < [dict get $port_periods $port]} {
    dict set port_periods $port $period
  }
}

# Read the two tables
proc read_table {file} {
  set rows {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 6 || [lindex $fields 1] ni {input output}} {
      give_up table "unparsed line in $file: $line"
    }
    foreach value [lrange $fields 2 end] {
      if {$value ne "-" && ![string is double -strict $value]} {
        give_up table "unparsed value in $file: $line"
      }
    }
    dict set rows [lindex $fields 0] [lrange $fields 1 end]
  }
  close $stream
  if {![dict size $rows]} {
    give_up table "$file has no ports"
  }
  return $rows
}
set block_rows [read_table $::env(BLOCK_TABLE)]
set model_rows [read_table $model_table]
set only_block {}
set only_model {}
foreach port [dict keys $block_rows] {
  if {![dict exists $model_rows $port]} {
    lappend only_block $port
  }
}
foreach port [dict keys $model_rows] {
  if {![dict exists $block_rows $port]} {
    lappend only_model $port
  }
}
if {[llength $only_block] || [llength $only_model]} {
  give_up ports "ports only in the block's table: [lrange $only_block 0 4], only in the model's: [lrange $only_model 0 4]"
}

# Compare each quantity
# A slack that is larger in the model, a later earliest clock-to-output or
# an earlier latest one is optimistic at the top level, and fails over the
# limit. Pessimism is listed where it is over 5% of the port's clock period.
set quantities {setup_slack 1 hold_slack 2 clock_to_output_max 3 clock_to_output_min 4}
set optimistic_sign {setup_slack 1 hold_slack 1 clock_to_output_max -1 clock_to_output_min 1}
set optimistic {}
set pessimistic {}
set summary {}
foreach {quantity column} $quantities {
  set compared 0
  set over 0
  set worst 0.0
  set worst_port -
  set least 0.0
  set least_port -
  dict for {port block_fields} $block_rows {
    set block_value [lindex $block_fields $column]
    set model_value [lindex [dict get $model_rows $port] $column]
    if {$block_value eq "-" && $model_value eq "-"} {
      continue
    }
    incr compared
    if {$model_value eq "-"} {
      incr over
      lappend optimistic [list $port $quantity $block_value $model_value - "untimed in the model"]
      continue
    }
    if {$block_value eq "-"} {
      lappend pessimistic [list $port $quantity $block_value $model_value - "timed only in the model"]
      continue
    }
    set difference [expr {$model_value - $block_value}]
    set signed [expr {$difference * [dict get $optimistic_sign $quantity]}]
    if {$signed > $worst} {
      set worst $signed
      set worst_port $port
    }
    if {$signed < $least} {
      set least $signed
      set least_port $port
    }
    if {$signed > $limit} {
      incr over
      lappend optimistic [list $port $quantity $block_value $model_value [format %+.2f $difference] optimistic]
    } elseif {[dict exists $port_periods $port] && -$signed > $pessimism_share * [dict get $port_periods $port]} {
      lappend pessimistic [list $port $quantity $block_value $model_value [format %+.2f $difference] \
        "pessimistic, [format %.1f%% [expr {-100.0 * $signed / [dict get $port_periods $port]}]] of the period"]
    }
  }
  lappend summary [list $quantity $compared [format %.2f $worst] $worst_port [format %.2f [expr {-$least}]] $least_port $over]
}

# List rows by size
proc by_size {rows} {
  lmap row [lsort -real -decreasing -index 0 [lmap row $rows {
    list [expr {[lindex $row 4] eq "-" ? 1e9 : abs([lindex $row 4])}] $row
  }]] {lindex $row 1}
}

# Write the report
set stream [open $::env(REPORT) w]
puts $stream "Timing model readback: $library"
puts $stream ""
puts $stream "Max model: $::env(MODEL_MAX)"
puts $stream "Min model: $::env(MODEL_MIN)"
puts $stream "Block timing: $::env(BLOCK_TABLE)"
puts $stream "Wrapper constraints: $::env(SDC)"
set sdc_stream [open $::env(SDC)]
foreach line [split [read $sdc_stream] \n] {
  if {[string match "# budgets*" $line]} {
    puts $stream "  [string range $line 2 end]"
  }
}
close $sdc_stream
puts $stream ""
puts $stream "Both sides time every port with the same budgets at the clock pins, the"
puts $stream "same clocks, uncertainty, loads and derates. The max model serves setup"
puts $stream "and the min model hold. Differences are model minus block, in ps. A"
puts $stream "difference that is optimistic at the top level by more than $limit ps fails."
puts $stream "Pessimism over [format %.0f [expr {100 * $pessimism_share}]]% of the port's clock period is listed."
puts $stream ""
puts $stream [format "%-20s %8s %11s  %-18s %11s  %-18s %8s" quantity compared optimistic port pessimistic port "over $limit"]
foreach row $summary {
  puts $stream [format "%-20s %8d %11s  %-18s %11s  %-18s %8d" {*}$row]
}
foreach {title rows} [list "Optimistic by more than $limit ps" $optimistic \
    "Pessimistic by more than [format %.0f [expr {100 * $pessimism_share}]]% of the period" $pessimistic] {
  puts $stream ""
  puts $stream "$title: [llength $rows]"
  if {[llength $rows]} {
    puts $stream [format "%-22s %-22s %10s %10s %10s  %s" port quantity block model difference side]
    foreach row [by_size $rows] {
      puts $stream [format "%-22s %-22s %10s %10s %10s  %s" {*}$row]
    }
  }
}
close $stream
foreach row $summary {
  lassign $row quantity compared worst port least least_port over
  say "$quantity: $compared ports, most optimistic by $worst ps at $port, most pessimistic by $least ps at $least_port,\
    $over over $limit ps"
}
say "wrote $::env(REPORT), [llength $optimistic] optimistic over $limit ps, [llength $pessimistic] pessimistic over\
  [format %.0f [expr {100 * $pessimism_share}]]% of the period"

# Fail an optimistic model
if {[llength $optimistic]} {
  give_up optimistic "[llength $optimistic] port quantities are optimistic by more than $limit ps, such as\
    [lrange [lindex [by_size $optimistic] 0] 0 4]"
}

# Fail a missed expected failure
if {[info exists ::env(EXPECT_FAIL)] && $::env(EXPECT_FAIL) ne ""} {
  say "expected failure on $::env(EXPECT_FAIL) not seen"
  exit 1
}
exit 0
