# Hold and power census

proc say {message} {
  puts "census: $message"
  flush stdout
}

proc fail {message} {
  puts stderr "census: FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set run_dir [setting RUN_DIR build]
set results [file join $run_dir orfs results asap7 d2dx_port base]
set platform /opt/orfs/flow/platforms/asap7
set stage [setting STAGE]
set corner [setting CORNER FF]
set sdc [setting SDC]
set parasitics [setting PARASITICS placement]
set output [setting OUTPUT]
set steps [setting STEPS endpoints]
set path_limit [setting PATH_LIMIT 15]
foreach name {STAGE SDC OUTPUT} {
  if {[setting $name] eq ""} {
    fail "$name is not set"
  }
}
if {$corner ni {FF SS TT}} {
  fail "CORNER must be FF, SS or TT, not '$corner'"
}

# Read the layout and the corner's Liberty
set database [file join $results $stage.odb]
if {![file isfile $database]} {
  fail "$database does not exist"
}
say "reading $database"
read_db $database
foreach flavour {L R SL} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    set file [file join $platform lib NLDM asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$release]
    if {![file isfile $file]} {
      fail "$file does not exist"
    }
    read_liberty $file
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty [file join $run_dir fakeram $macro.lib]
}
source [file join $platform setRC.tcl]
set_wire_rc -clock -layer M5

# Index the database
set block [ord::get_db_block]
set master_of [dict create]
set clock_input [dict create]
set hold_cells {}
foreach inst [$block getInsts] {
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  set master [$inst getMaster]
  dict set master_of $name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "CLOCK"} {
      dict set clock_input $name 1
    }
  }
  if {[string match hold* $name]} {
    lappend hold_cells $inst
  }
}
say "[dict size $master_of] instances, [llength $hold_cells] named hold*, [dict size $clock_input] with an input on a clock net"

# Read the scan chains
# Names in the chain file keep the DEF escapes, so their fields are split
# by regexp and unescaped to the timer's names.
set previous_of [dict create]
set chain_file [open [file join $results scan_chains.txt]]
set previous ""
set previous_chain -1
while {[gets $chain_file line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 5} {
    fail "unparsed chain line: $line"
  }
  lassign $fields chain position name master domain
  set name [string map {\\[ [ \\] ]} $name]
  if {$chain == $previous_chain} {
    dict set previous_of $name $previous
  } else {
    dict set previous_of $name ""
  }
  set previous $name
  set previous_chain $chain
}
close $chain_file
say "[dict size $previous_of] chain elements"

proc is_register {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]
}

# Name the kind of an endpoint pin
proc endpoint_kind {pin_name} {
  set slash [string last / $pin_name]
  if {$slash < 0} {
    if {[string match scan_out* $pin_name]} {
      return scan_out
    }
    return output_port
  }
  set inst [string range $pin_name 0 [expr {$slash - 1}]]
  set pin [string range $pin_name [expr {$slash + 1}] end]
  if {![dict exists $::master_of $inst]} {
    return unknown
  }
  set master [dict get $::master_of $inst]
  if {[regexp {^fakeram} $master]} {
    return macro
  }
  if {$pin eq "SI"} {
    if {[dict exists $::previous_of $inst] && [dict get $::previous_of $inst] ne ""} {
      return si_chain
    }
    return si_head
  }
  if {[string match scan_lockup_* $inst] && $pin eq "D"} {
    return lockup_d
  }
  if {$pin eq "D" && [is_register $master]} {
    return func_d
  }
  regsub {x[0-9].*$} $master {} family
  return other:$family/$pin
}

# Convert the timer's seconds to picoseconds
set ps_scale 1e12

proc instances_of {pins} {
  set cells {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set slash [string last / $name]
    set cell [expr {$slash < 0 ? $name : [string range $name 0 [expr {$slash - 1}]]}]
    if {[lindex $cells end] ne $cell} {
      lappend cells $cell
    }
  }
  return $cells
}

# Write every endpoint's hold slack, and the paths under the limit
proc write_endpoint_table {path} {
  set file [open $path w]
  puts $file "pin\tkind\tslack_ps"
  set count 0
  set worst inf
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    set name [get_full_name $pin]
    puts $file "$name\t[endpoint_kind $name]\t[format %.3f $slack]"
    incr count
    set worst [expr {min($worst, $slack)}]
  }
  close $file
  return [list $count $worst]
}

proc write_endpoints {tag} {
  lassign [write_endpoint_table $::output.$tag.ends.tsv] count worst
  say "$tag: $count constrained endpoints, worst hold slack [format %.2f $worst] ps"

  set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $::path_limit]
  write_paths $tag $ends
  say "$tag: [llength $ends] paths under $::path_limit ps"

  # Write the paths to the listed endpoints at any slack
  set listed [setting DETAIL_PINS]
  if {$listed ne ""} {
    set handle [open $listed]
    set pins {}
    foreach name [split [string trim [read $handle]] \n] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [sta::find_pin $name]
      }
      if {$pin eq "" || $pin eq "NULL"} {
        fail "listed endpoint $name is not found"
      }
      lappend pins $pin
    }
    close $handle
    set ends [find_timing_paths -path_delay min -to $pins -group_path_count 1000000 -endpoint_path_count 1]
    write_paths detail_$tag $ends
    sta::redirect_file_begin $::output.detail_$tag.rpt
    foreach pin $pins {
      report_checks -path_delay min -to $pin -format full_clock_expanded -digits 2
    }
    sta::redirect_file_end
    say "$tag: [llength $ends] paths to the [llength $pins] listed endpoints"
  }
}

# Write one record for each path end
proc write_paths {tag ends} {
  set file [open $::output.$tag.paths.tsv w]
  puts $file "pin\tkind\tslack_ps\tarrival_ps\trequired_ps\tcapture_clock_ps\tstart\tlaunch_is_previous\tcommon_cell\tcommon_depth\tsame_leaf\tdata_cells\tlaunch_clock_cells\tcapture_clock_cells"
  foreach end $ends {
    set name [get_full_name [$end pin]]
    set kind [endpoint_kind $name]
    set pins [[$end path] pins]
    set split [llength $pins]
    for {set index 0} {$index < [llength $pins]} {incr index} {
      if {[sta::is_clock [lindex $pins $index]]} {
        set split $index
        break
      }
    }
    set data_cells [instances_of [lrange $pins 0 [expr {$split - 1}]]]
    set launch_cells [lreverse [instances_of [lrange $pins $split end]]]
    set start [lindex $data_cells end]
    set capture_cells {}
    set capture_path [$end target_clk_path]
    if {$capture_path ne "NULL" && $capture_path ne ""} {
      set capture_cells [lreverse [instances_of [$capture_path pins]]]
    }
    # Find where the two clock paths part, root first and sinks excluded
    set launch_tree [lrange $launch_cells 0 end-1]
    set capture_tree [lrange $capture_cells 0 end-1]
    set common ""
    set depth 0
    foreach a $launch_tree b $capture_tree {
      if {$a ne $b || $a eq ""} {
        break
      }
      set common $a
      incr depth
    }
    set same_leaf [expr {$common ne "" && $common eq [lindex $launch_tree end] && $common eq [lindex $capture_tree end]}]
    set endpoint_cell [lindex [split $name /] 0]
    set launch_is_previous [expr {[dict exists $::previous_of $endpoint_cell] && [dict get $::previous_of $endpoint_cell] eq $start}]
    puts $file [join [list $name $kind \
      [format %.3f [expr {[$end slack] * $::ps_scale}]] \
      [format %.3f [expr {[$end data_arrival_time] * $::ps_scale}]] \
      [format %.3f [expr {[$end data_required_time] * $::ps_scale}]] \
      [format %.3f [expr {[$end target_clk_delay] * $::ps_scale}]] \
      $start $launch_is_previous $common [expr {$depth - 1}] $same_leaf \
      [join $data_cells ,] [join $launch_cells ,] [join $capture_cells ,]] \t]
  }
  close $file
}

# Estimate parasitics
proc estimate {how} {
  if {$how eq "placement"} {
    estimate_parasitics -placement
    return placement
  }
  if {$how eq "global_route"} {
    set guides 0
    foreach net [[ord::get_db_block] getNets] {
      if {[catch {incr guides [llength [$net getGuides]]}]} {
        set guides unknown
        break
      }
    }
    say "database holds $guides global route guides"
    if {![catch {estimate_parasitics -global_routing} message]} {
      return global_route_database
    }
    say "estimate from the database's global route failed: $message"
    set guide_file [file join $::results route.guide]
    if {[catch {read_guides $guide_file} message]} {
      fail "read_guides $guide_file failed: $message"
    }
    if {[catch {estimate_parasitics -global_routing} message]} {
      fail "estimate_parasitics -global_routing failed after read_guides: $message"
    }
    return global_route_guides
  }
  fail "unknown parasitics '$how'"
}

# Trace a hold buffer forward through buffers to its endpoint pins
# Combinational cells are crossed as well, up to four levels, and the
# buffer is then marked as feeding through logic.
proc hold_fanout {inst} {
  set endpoints {}
  set through_logic 0
  set nets [list [list [[$inst findITerm Y] getNet] 0]]
  set seen [dict create]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net level
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend endpoints [string map {\\[ [ \\] ]} [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      set name [string map {\\[ [ \\] ]} [$load getName]]
      if {[regexp {^fakeram} $master] || [is_register $master] || [string match ICG* $master]} {
        lappend endpoints $name/[[$iterm getMTerm] getName]
        continue
      }
      if {![regexp {^(BUF|HB)} $master]} {
        set through_logic 1
      }
      if {$level >= 4 && ![regexp {^(BUF|HB)} $master]} {
        lappend endpoints $name/[[$iterm getMTerm] getName]
        continue
      }
      foreach out [$load getITerms] {
        if {[$out isOutputSignal]} {
          lappend nets [list [$out getNet] [expr {[regexp {^(BUF|HB)} $master] ? $level : $level + 1}]]
        }
      }
    }
  }
  return [list $endpoints $through_logic]
}

proc hold_label {endpoints} {
  set kinds [lsort -unique [lmap pin $endpoints {endpoint_kind $pin}]]
  if {[llength $kinds] == 1} {
    return [lindex $kinds 0]
  }
  if {![llength $kinds]} {
    return none
  }
  return mixed
}

# Write the hold buffers and what they feed
if {"structure" in $steps} {
  set file [open $output.hold.tsv w]
  puts $file "instance\tmaster\tlabel\tthrough_logic\tendpoint_count\tkinds\tendpoints"
  set labels [dict create]
  foreach inst $hold_cells {
    lassign [hold_fanout $inst] endpoints through_logic
    set label [hold_label $endpoints]
    dict lappend labels $label $inst
    set kinds [lsort -unique [lmap pin $endpoints {endpoint_kind $pin}]]
    puts $file [join [list [string map {\\[ [ \\] ]} [$inst getName]] [[$inst getMaster] getName] $label $through_logic [llength $endpoints] [join $kinds ,] [join $endpoints ,]] \t]
  }
  close $file
  dict for {label cells} $labels {
    say "hold buffers feeding $label: [llength $cells]"
  }
}

# Read the parasitics and the constraints from the project root
# The port budgets count from the mean clock arrival at the registers, and
# sdc.tcl only takes that mean once ::clock_tree_built is set. The mean
# depends on the parasitics present when the constraints are read, so the
# extraction is read first. An estimate needs the clocks to tell clock nets
# from signal nets, so the constraints are read once without the flag, the
# estimate is made, and they are read again with it.
if {$parasitics eq "spef"} {
  set spef [setting SPEF]
  if {![file isfile $spef]} {
    fail "SPEF '$spef' does not exist"
  }
  say "reading $spef"
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  set ::clock_tree_built 1
  say "reading $sdc"
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  report_parasitic_annotation
  set estimate_used spef
} else {
  set ::clock_tree_built 0
  say "reading $sdc for the clocks"
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set estimate_used [estimate $parasitics]
  set ::clock_tree_built 1
  say "reading $sdc again for the port budgets"
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
say "parasitics: $estimate_used"

# Write every cell's group for the power table
if {"cells" in $steps} {
  set file [open $output.cells.tsv w]
  puts $file "instance\tmaster\tgroup\tclock_net_input\tsta_clock_input"
  foreach sta_inst [get_cells *] {
    set name [get_full_name $sta_inst]
    if {![dict exists $master_of $name]} {
      fail "timer instance $name is not in the database"
    }
    set master [dict get $master_of $name]
    set sta_clock 0
    foreach pin [get_pins -quiet -of_objects $sta_inst -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        set sta_clock 1
      }
    }
    set clock [dict exists $clock_input $name]
    if {[regexp {^fakeram} $master]} {
      set group macro
    } elseif {[is_register $master]} {
      set group register
    } elseif {$clock} {
      set group clock
    } elseif {[string match hold* $name]} {
      set group hold
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      set group physical
    } else {
      set group combinational
    }
    puts $file "$name\t$master\t$group\t$clock\t$sta_clock"
  }
  close $file
  say "cell groups written"
}

# Time the endpoints
if {"endpoints" in $steps} {
  write_endpoints $estimate_used
  report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 4
}

# Take hold buffers out, by what they feed, then all
# Each buffer's loads move to its input net and its input is cut, which is
# the netlist without it. The moves are undone in reverse order, so that
# chains of hold buffers come back as they were.
proc bypass {cells} {
  set undo {}
  foreach inst $cells {
    set input [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set ports [$out getBTerms]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    foreach bterm $ports {
      $bterm disconnect
      $bterm connect $input
    }
    [$inst findITerm A] disconnect
    lappend undo [list $inst $input $out $loads $ports]
  }
  return $undo
}

proc restore {undo} {
  foreach entry [lreverse $undo] {
    lassign $entry inst input out loads ports
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out
    }
    foreach bterm $ports {
      $bterm disconnect
      $bterm connect $out
    }
    [$inst findITerm A] connect $input
  }
}

if {"removal" in $steps} {
  if {![info exists labels]} {
    fail "removal needs the structure step"
  }
  if {$parasitics ne "placement"} {
    fail "removal is timed with the placement estimate only"
  }
  set baseline [sta::worst_slack_cmd min]
  set groups [dict merge $labels [dict create all $hold_cells]]
  dict for {label cells} $groups {
    say "removing [llength $cells] hold buffers feeding $label"
    set undo [bypass $cells]
    estimate_parasitics -placement
    write_endpoint_table $output.removed_[string map {: _ / _} $label].tsv
    say "without $label: worst hold slack [format %.2f [expr {[sta::worst_slack_cmd min] * $ps_scale}]] ps"
    restore $undo
  }
  estimate_parasitics -placement
  set again [sta::worst_slack_cmd min]
  say "restored: worst hold slack [format %.2f [expr {$again * $ps_scale}]] ps against [format %.2f [expr {$baseline * $ps_scale}]] ps before"
  if {abs($again - $baseline) > 1e-14} {
    fail "the netlist did not come back to its own timing"
  }
}

# Write each standard cell's worst setup slack at its output
if {"setup" in $steps} {
  set file [open $output.setup.tsv w]
  puts $file "instance\tmaster\tslack_ps"
  set count 0
  foreach sta_inst [get_cells *] {
    set name [get_full_name $sta_inst]
    set master [dict get $master_of $name]
    if {![regexp {_ASAP7_75t_(SL|L)$} $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    set worst ""
    foreach pin [get_pins -quiet -of_objects $sta_inst -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    puts $file "$name\t$master\t[expr {$worst eq "" ? "unconstrained" : [format %.3f $worst]}]"
    incr count
  }
  close $file
  say "setup slack written for $count SLVT and LVT cells"
  report_checks -path_delay max -group_path_count 1 -digits 2
}

say "done"
exit 0
