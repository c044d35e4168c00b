# Timing model of one corner and mode

source [file join [file dirname [info script]] .. scripts handoff_port_timing.tcl]

proc say {message} {
  puts "handoff: $message"
  flush stdout
}

# Write a model from the base model with new values
# Every setup and hold value is replaced by the one in checks, and where
# spreads are given, every clock-to-output value is lowered by its spread.
# A value that has no counterpart on either side stops the session.
proc write_bounded_model {base file library checks spreads} {
  set stream [open $base]
  set lines [split [string trimright [read $stream] \n] \n]
  close $stream
  set pin ""
  set related ""
  set type ""
  set table ""
  set used {}
  set written {}
  foreach line $lines {
    if {[regexp {^library \(\S+\) \{$} $line]} {
      set line "library ($library) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*timing\(\) \{$} $line]} {
      set related ""
      set type ""
      set table ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";$} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);$} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\((?:scalar|template_\d+)\) \{$} $line -> table]} {
    } elseif {[regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent values]} {
      set edge [expr {[string match rise* $table] || $table eq "cell_rise" ? "rise" : "fall"}]
      set key [list $pin $related $type $edge]
      if {[regexp {^(setup|hold)_(rising|falling)$} $type] && $table in {rise_constraint fall_constraint}} {
        if {![dict exists $checks $key]} {
          error "handoff: the base model has $key, which has no path in the block"
        }
        set line [format {%svalues("%.5f");} $indent [expr {[dict get $checks $key] / 1e-12}]]
        dict set used $key 1
      } elseif {[dict size $spreads] && $type in {rising_edge falling_edge} && $table in {cell_rise cell_fall}} {
        if {![dict exists $spreads $key]} {
          error "handoff: the base model has $key, which has no path in the block"
        }
        set spread [expr {[dict get $spreads $key] / 1e-12}]
        set line [format {%svalues("%s");} $indent [join [lmap value [split $values ,] {
          format %.5f [expr {[string trim $value] - $spread}]
        }] ,]]
        dict set used $key 1
      }
    }
    lappend written $line
  }
  foreach {kind values} [list "setup or hold value" $checks "clock-to-output spread" $spreads] {
    foreach key [dict keys $values] {
      if {![dict exists $used $key]} {
        error "handoff: the block's $kind $key has no arc in the base model"
      }
    }
  }
  set stream [open $file w]
  puts $stream [join $written \n]
  close $stream
}

# Check the settings and inputs
foreach name {ODB MODE CORNER SDC LOAD_SDC SPEF OUT WORK FAKERAM_LIB_DIR SEQ_LIB_DIR FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff: $name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set libraries [handoff_libraries $::env(FLOW_HOME) $::env(SEQ_LIB_DIR) $::env(FAKERAM_LIB_DIR) $corner]
foreach file [concat $::env(ODB) $::env(SDC) $::env(LOAD_SDC) $::env(SPEF) $libraries] {
  if {![file isfile $file]} {
    error "handoff: $file does not exist"
  }
}

# Refuse a driving cell or load
# write_timing_model adds the driving cell's delay to every arc, which makes
# hold at the top look better than flat timing shows it. An output load
# stays in the timer's reduced parasitics, so the clock-to-output tables
# would count it twice.
set stream [open $::env(SDC)]
set text [read $stream]
close $stream
if {[regexp -line {^\s*(set_driving_cell|set_load)} $text -> command]} {
  error "handoff: $::env(SDC) has $command, which the timing model would count into every arc"
}

# Read layout and Liberty
say "$mode mode at $corner from $::env(ODB)"
read_db $::env(ODB)
suppress_message STA 1212
foreach file $libraries {
  read_liberty $file
}

# Check for routing
set block [ord::get_db_block]
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
say "$routed_nets signal nets routed"
if {$routed_nets == 0} {
  error "handoff: $::env(ODB) has no routed nets"
}

# Read the extracted parasitics
say "reading $::env(SPEF)"
set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(SPEF)
sta::set_path_divider /

# Check the annotation
# The drivers left out are the tree's dummy loads and unread inputs, whose
# nets have no wire. A driver with loads and no parasitics means that the
# SPEF belongs to another layout.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  error "handoff: cannot read report_parasitic_annotation"
}
set missing {}
foreach line [lrange [split $text \n] 1 end] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set term [expr {[string first / $name] < 0 ? [$block findBTerm $name] : [$block findITerm $name]}]
  set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
  if {$term eq "NULL" || ($net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1)} {
    lappend missing $name
  }
}
say "$unannotated drivers without parasitics, [llength $missing] of them with loads"
if {[llength $missing]} {
  error "handoff: $::env(SPEF) leaves [llength $missing] loaded nets without parasitics, such as [lrange $missing 0 4]"
}

# Move budgets to the clock pins
# The SDC counts each budget from the clock arrival at a register near the
# clock's mean (-reference_pin). A model has no such register, so this
# session and the wrapper's SDC both count the budget from the clock pin,
# moved by that register's arrival as the timer uses it, the late one for
# -max and the early one for -min.
set ::references {}
set ::latencies {}
proc reference_latency {pin clock side} {
  set key [list [get_full_name $pin] $clock $side]
  if {[dict exists $::latencies $key]} {
    return [dict get $::latencies $key]
  }
  set latency [pin_clock_arrival $pin $clock $side]
  dict set ::latencies $key $latency
  dict set ::references $clock $side [list [get_full_name $pin] $latency]
  return $latency
}
proc pin_budget {command arguments} {
  set at [lsearch -exact $arguments -reference_pin]
  if {$at < 0} {
    return [::handoff_$command {*}$arguments]
  }
  set reference [lindex [lindex $arguments $at+1] 0]
  set arguments [lreplace $arguments $at [expr {$at + 1}]]
  sta::parse_key_args $command arguments keys {-clock} flags \
    {-rise -fall -max -min -clock_fall -add_delay -source_latency_included -network_latency_included}
  lassign $arguments delay objects
  set words {}
  foreach flag {-rise -fall -clock_fall -add_delay -source_latency_included -network_latency_included} {
    if {[info exists flags($flag)] && $flags($flag)} {
      lappend words $flag
    }
  }
  set sides {}
  foreach side {min max} {
    if {[info exists flags(-$side)] && $flags(-$side)} {
      lappend sides $side
    }
  }
  foreach side [expr {[llength $sides] ? $sides : {min max}}] {
    set latency [reference_latency $reference $keys(-clock) $side]
    set moved [expr {$command eq "set_input_delay" ? $delay + $latency : $delay - $latency}]
    ::handoff_$command {*}$words -$side -clock $keys(-clock) $moved $objects
  }
}
rename ::set_input_delay ::handoff_set_input_delay
rename ::set_output_delay ::handoff_set_output_delay
proc ::set_input_delay {args} {
  pin_budget set_input_delay $args
}
proc ::set_output_delay {args} {
  pin_budget set_output_delay $args
}

# Keep the derates to set them again
set ::derates {}
rename ::set_timing_derate ::handoff_set_timing_derate
proc ::set_timing_derate {args} {
  lappend ::derates $args
  ::handoff_set_timing_derate {*}$args
}

# Read the constraints
# Recovery, removal and clock gating checks are on, as in sign-off.
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
dict for {clock sides} $::references {
  dict for {side reference} $sides {
    say "budgets on $clock count from [lindex $reference 0], [format %.2f [lindex $reference 1]] ($side)"
  }
}
say "worst setup slack [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]], hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"

# Write the base timing model
file mkdir $::env(OUT) $::env(WORK)
set view ${mode}_$corner
set base_model $::env(WORK)/d2dx_port_${view}_base.lib
write_timing_model -library_name d2dx_port_$view -cell_name d2dx_port $base_model
say "wrote $base_model"

# Name the model pins of each clock
set clock_pins {}
foreach clock [all_clocks] {
  dict set clock_pins [get_name $clock] [lmap pin [get_property $clock sources] {get_full_name $pin}]
}

# Find each input's setup and hold with the derates
# write_timing_model sets the derates aside, and a derate at the top level
# never reaches a check arc, so the model's checks are made here from the
# block's own paths. Each value is the largest over the input's endpoints,
# as write_timing_model takes it. A path bounded by set_max_delay
# -ignore_clock_latency (the resets) counts no clock insertion.
proc input_checks {} {
  set checks {}
  set sources [concat {*}[dict values $::clock_pins]]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $sources} {
      continue
    }
    foreach data_edge {rise fall} {
      set ends [find_timing_paths -${data_edge}_from $port -path_delay min_max \
        -group_path_count 1000000 -endpoint_path_count 4]
      foreach end $ends {
        set clock_edge [$end target_clk_edge]
        if {[$end is_unconstrained] || $clock_edge eq "NULL"} {
          continue
        }
        set path [$end path]
        set data_delay [expr {[$path arrival] - [[$path start_path] arrival]}]
        set clock_delay [expr {[$end is_path_delay] ? 0.0 : [$end target_clk_delay]}]
        switch -- [$end min_max] {
          max {
            set value [expr {$data_delay - $clock_delay + [$end margin]}]
            set type setup
          }
          min {
            set value [expr {$clock_delay - $data_delay + [$end margin]}]
            set type hold
          }
          default {
            error "handoff: unparsed path side '[$end min_max]' from $name"
          }
        }
        set type ${type}_[expr {[$clock_edge transition] eq "^" ? "rising" : "falling"}]
        set clock [get_name [$clock_edge clock]]
        foreach pin [dict get $::clock_pins $clock] {
          set key [list $name $pin $type $data_edge]
          if {![dict exists $checks $key] || $value > [dict get $checks $key]} {
            dict set checks $key $value
          }
        }
      }
    }
  }
  return $checks
}
set checks [input_checks]
say "found [dict size $checks] setup and hold values with the derates"

# Find each output's latest and earliest clock-to-output without derates
# The top level's derates reach the model's delay arcs, so these stay
# nominal. The earliest one is the latest less the spread at the load that
# write_timing_model used, for each clock edge and output edge.
proc output_arrivals {} {
  set arrivals {}
  sta::worst_slack_cmd max
  set ports [[sta::top_instance] pin_iterator]
  while {[$ports has_next]} {
    set pin [$ports next]
    if {[sta::pin_direction $pin] ne "output"} {
      continue
    }
    set name [get_full_name $pin]
    foreach vertex [$pin vertices] {
      foreach side {max min} {
        foreach output_edge {rise fall} {
          set paths [$vertex path_iterator $output_edge $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^])} [$path tag] -> clock mark]
                || [sta::find_clock $clock] eq "NULL"} {
              continue
            }
            set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set time [expr {[$path arrival] - [[sta::find_clock $clock] time $clock_edge]}]
            set type [expr {$clock_edge eq "rise" ? "rising_edge" : "falling_edge"}]
            foreach clock_pin [dict get $::clock_pins $clock] {
              set key [list $name $clock_pin $type $output_edge $side]
              if {![dict exists $arrivals $key]
                  || ($side eq "max" && $time > [dict get $arrivals $key])
                  || ($side eq "min" && $time < [dict get $arrivals $key])} {
                dict set arrivals $key $time
              }
            }
          }
          $paths finish
        }
      }
    }
  }
  $ports finish
  return $arrivals
}
unset_timing_derate
set arrivals [output_arrivals]
foreach command $::derates {
  ::handoff_set_timing_derate {*}$command
}
set spreads {}
dict for {key latest} $arrivals {
  lassign $key name pin type output_edge side
  if {$side eq "max"} {
    dict set spreads [lrange $key 0 3] [expr {$latest - [dict get $arrivals [lreplace $key 4 4 min]]}]
  }
}
say "found [dict size $spreads] clock-to-output spreads"

# Write the two models
# The max model keeps write_timing_model's clock-to-output, the min model
# takes the earliest, and both carry the derated setup and hold.
set model_max $::env(OUT)/d2dx_port_${view}_max.lib
set model_min $::env(OUT)/d2dx_port_${view}_min.lib
write_bounded_model $base_model $model_max d2dx_port_${view}_max $checks {}
say "wrote $model_max"
write_bounded_model $base_model $model_min d2dx_port_${view}_min $checks $spreads
say "wrote $model_min"

# Apply the output load again
# The SPEF is read once more, since the reduced parasitics keep the load
# that they were made with.
source $::env(LOAD_SDC)
sta::set_path_divider $divider
read_spef $::env(SPEF)
sta::set_path_divider /

# Write the block's port timing
set table $::env(WORK)/${view}_block.tsv
say "wrote $table, [write_port_timing $table] ports"

# Write the wrapper's constraints
# write_sdc gives the constraints as the timer holds them, and each command
# is read back in a safe interpreter. Objects inside the block are dropped
# from every command, and a command left without objects where it had some
# is dropped whole. The wrapper so keeps every constraint on ports and
# clocks, including the derates that the top level applies to the model.
set written_sdc $::env(WORK)/${view}_written.sdc
write_sdc -no_timestamp -digits 4 $written_sdc

set wrapper_sdc $::env(WORK)/${view}_wrapper.sdc
set ::wrapper_stream [open $wrapper_sdc w]
dict for {clock sides} $::references {
  dict for {side reference} $sides {
    puts $::wrapper_stream "# budgets on $clock count from [lindex $reference 0], [format %.2f [lindex $reference 1]] ps ($side)"
  }
}
set ::wrapper_counts {kept 0 dropped 0}
proc is_object {word} {
  expr {[llength $word] == 3 && [lindex $word 0] eq "OBJECT"}
}
proc wrapper_command {command args} {
  if {$command eq "current_design"} {
    return
  }
  set words [list $command]
  foreach word $args {
    set objects [expr {[is_object $word] ? [list $word] : $word}]
    if {![llength $objects] || [llength [lmap object $objects {expr {[is_object $object] ? [continue] : 1}}]]} {
      lappend words [list $word]
      continue
    }
    set kept {}
    foreach object $objects {
      lassign $object mark kind name
      if {$kind in {ports clocks}} {
        lappend kept [format {[get_%s {%s}]} $kind $name]
      }
    }
    if {![llength $kept]} {
      dict incr ::wrapper_counts dropped
      return
    }
    lappend words [expr {[llength $kept] == 1 ? [lindex $kept 0] : "\[list [join $kept { }]\]"}]
  }
  dict incr ::wrapper_counts kept
  puts $::wrapper_stream [join $words]
}
set reader [interp create -safe]
foreach kind {ports clocks pins cells nets lib_cells lib_pins} {
  $reader eval [list proc get_$kind {args} "return \[list OBJECT $kind \[lindex \$args end\]\]"]
}
$reader alias unknown wrapper_command
$reader invokehidden source $written_sdc
interp delete $reader
close $::wrapper_stream
say "wrote $wrapper_sdc, [dict get $::wrapper_counts kept] commands kept and [dict get $::wrapper_counts dropped]\
  on internal objects only dropped"

# Write the wrapper netlist
set directions {}
set bits {}
set ports [[sta::top_instance] pin_iterator]
while {[$ports has_next]} {
  set pin [$ports next]
  set direction [sta::pin_direction $pin]
  if {$direction ni {input output}} {
    continue
  }
  set name [get_full_name $pin]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> name bit]} {
    dict lappend bits $name $bit
  }
  dict set directions $name $direction
}
$ports finish
set declarations {}
dict for {name direction} $directions {
  if {[dict exists $bits $name]} {
    set indices [lsort -integer [dict get $bits $name]]
    if {[lindex $indices end] - [lindex $indices 0] + 1 != [llength $indices]} {
      error "handoff: the bits of $name are not contiguous"
    }
    lappend declarations "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $name;"
  } else {
    lappend declarations "  $direction $name;"
  }
}
set wrapper $::env(WORK)/${view}_wrapper.v
set stream [open $wrapper w]
puts $stream "module d2dx_port_wrapper ([join [dict keys $directions] {, }]);"
puts $stream [join $declarations \n]
puts $stream "  d2dx_port u_port ([join [lmap name [dict keys $directions] {format {.%s(%s)} $name $name}] {, }]);"
puts $stream "endmodule"
close $stream
say "wrote $wrapper"
