# Port timing table

# Convert to ps
proc port_time_ps {value} {
  if {$value eq "" || [string match -nocase *INF $value]} {
    return -
  }
  return [format %.2f [expr {$value * [sta::unit_scale time] / 1e-12}]]
}

# Find the clock-to-output time
# The arrival counts from the launching edge, whichever clock that is, so
# it is the time from the clock at the block's pin.
proc clock_to_output {pin side} {
  set found ""
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (?:unclocked|(\S+) ([v^]))} $tag -> clock mark]} {
          $paths finish
          error "unparsed path tag '$tag' at [get_full_name $pin]"
        }
        if {$clock eq "" || [sta::find_clock $clock] eq "NULL"} {
          continue
        }
        set launch [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
        set time [expr {([$path arrival] - $launch) / 1e-12}]
        if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
          set found $time
        }
      }
      $paths finish
    }
  }
  return [expr {$found eq "" ? "-" : [format %.2f $found]}]
}

# Check for loads on an input
# An unread or constant input has no path, although the timer gives its
# port a slack.
proc has_fanout {pin} {
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    set found [$edges has_next]
    $edges finish
    if {$found} {
      return 1
    }
  }
  return 0
}

# Write the port table
# Clock sources and supply ports are left out.
proc write_port_timing {file} {
  set sources {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      dict set sources [get_full_name $pin] 1
    }
  }
  sta::worst_slack_cmd max
  set stream [open $file w]
  puts $stream "# port\tdirection\tsetup_slack\thold_slack\tclock_to_output_max\tclock_to_output_min"
  set rows 0
  set ports [[sta::top_instance] pin_iterator]
  while {[$ports has_next]} {
    set pin [$ports next]
    set name [get_full_name $pin]
    set direction [sta::pin_direction $pin]
    if {$direction ni {input output} || [dict exists $sources $name]} {
      continue
    }
    set setup [port_time_ps [get_property $pin slack_max]]
    set hold [port_time_ps [get_property $pin slack_min]]
    set latest -
    set earliest -
    if {$direction eq "output"} {
      set latest [clock_to_output $pin max]
      set earliest [clock_to_output $pin min]
    } elseif {![has_fanout $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} {
      set setup -
      set hold -
    }
    puts $stream [join [list $name $direction $setup $hold $latest $earliest] \t]
    incr rows
  }
  $ports finish
  close $stream
  return $rows
}

# List the Liberty files of one corner
proc handoff_libraries {flow_home seq_lib_dir fakeram_lib_dir corner} {
  if {$corner ni {SS TT FF}} {
    error "handoff: corner must be SS, TT or FF, not '$corner'"
  }
  set platform $flow_home/platforms/asap7
  set libraries {}
  foreach flavour {L R SL} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz} {
      lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$release
    }
    lappend libraries $seq_lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    lappend libraries $fakeram_lib_dir/$macro.lib
  }
  return $libraries
}

# Find the rising clock's arrival at a register's clock pin
# The late arrival serves max budgets and the early one min budgets, in ps
# from the clock edge at the block's pin.
proc pin_clock_arrival {pin clock side} {
  sta::worst_slack_cmd max
  set found ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ [v^](?:min|max) (\S+) \^} [$path tag] -> path_clock] && $path_clock eq $clock} {
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
        if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
          set found $time
        }
      }
    }
    $paths finish
  }
  if {$found eq ""} {
    error "handoff: no $clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui $found]
}
