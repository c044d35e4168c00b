# Scan chain stitching

set block [ord::get_db_block]
set chains 16

# Tell repeaters from logic on a clock or test path
proc scan_is_repeater {master_name} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master_name]
}

# Place a port buffer inside the core beside a pin
proc scan_port_buffer {name pin_x pin_y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master $name]
  if {$buffer eq "NULL"} {
    error "scan_stitch: cannot create $name"
  }
  set core [$block getCoreArea]
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
      error "scan_stitch: no $supply net for $name"
    }
    [$buffer findITerm $supply] connect $net
  }
  return $buffer
}

# Place a latch beside a flop, clocked with it, and pass the chain through it
# The latch is transparent while the flop's clock is low. It sits on the
# flop's side that keeps it in the flop's region, and it returns the net
# of its output.
proc scan_latch {flop latch_name chain_net} {
  set block [ord::get_db_block]
  regexp {_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> vt
  set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_$vt]
  if {$latch_master eq "NULL"} {
    error "scan_stitch: no DLLx1_ASAP7_75t_$vt"
  }
  set latch [odb::dbInst_create $block $latch_master $latch_name]
  if {$latch eq "NULL"} {
    error "scan_stitch: cannot create $latch_name"
  }
  lassign [$flop getLocation] x y
  set latch_x [expr {$x + [[$flop getMaster] getWidth]}]
  set group [$flop getGroup]
  if {$group ne "NULL"} {
    $group addInst $latch
    set box [lindex [[$group getRegion] getBoundaries] 0]
    if {$latch_x + [$latch_master getWidth] > [$box xMax]} {
      set latch_x [expr {max([$box xMin], $x - [$latch_master getWidth])}]
    }
  }
  $latch setOrient [$flop getOrient]
  $latch setLocation $latch_x $y
  $latch setPlacementStatus PLACED
  foreach iterm [$latch getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      set supply [[$flop findITerm [[$iterm getMTerm] getName]] getNet]
      if {$supply ne "NULL"} {
        $iterm connect $supply
      }
    }
  }
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  [$latch findITerm D] connect $chain_net
  set latch_net [odb::dbNet_create $block ${latch_name}_q]
  [$latch findITerm Q] connect $latch_net
  return $latch_net
}

# Order a cluster as a snake of bands across its longer side
# The band count makes the pitch between bands about the spacing of the
# items, and of the four ways to run the snake the one that starts nearest
# the entry point is taken. Each item is {unit x y ...}.
proc scan_snake {items entry_x entry_y} {
  set count [llength $items]
  if {$count == 0} {
    return {}
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {$width >= $height} {
    set along 1
    set across 2
    set bands [expr {max(1, round(sqrt($count * double($height) / $width)))}]
    set low [tcl::mathfunc::min {*}$ys]
    set span $height
  } else {
    set along 2
    set across 1
    set bands [expr {max(1, round(sqrt($count * double($width) / $height)))}]
    set low [tcl::mathfunc::min {*}$xs]
    set span $width
  }

  # Sort the items into bands
  for {set band 0} {$band < $bands} {incr band} {
    set members($band) {}
  }
  foreach item $items {
    set band [expr {min($bands - 1, int(($bands * double([lindex $item $across] - $low)) / $span))}]
    lappend members($band) $item
  }
  set rows {}
  for {set band 0} {$band < $bands} {incr band} {
    if {[llength $members($band)]} {
      lappend rows [lsort -integer -index $along $members($band)]
    }
  }

  # Start at the corner nearest the entry point
  set best ""
  foreach band_order {forward reverse} {
    set ordered [expr {$band_order eq "forward" ? $rows : [lreverse $rows]}]
    foreach first_reversed {0 1} {
      set head [expr {$first_reversed ? [lindex $ordered 0 end] : [lindex $ordered 0 0]}]
      set distance [expr {abs([lindex $head 1] - $entry_x) + abs([lindex $head 2] - $entry_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set best_rows $ordered
        set best_reversed $first_reversed
      }
    }
  }
  set result {}
  set reversed $best_reversed
  foreach row $best_rows {
    lappend result {*}[expr {$reversed ? [lreverse $row] : $row}]
    set reversed [expr {!$reversed}]
  }
  return $result
}

# Share pool items among chains by recursive bisection
# The chains are halved in lane order, and the items are sorted along the
# line from the first half's lanes to the second half's, so each chain gets
# the pool nearest its own lane. Each half takes items in proportion to its
# free room. Each item is {unit x y size}, with a size of 2 for a
# synchronizer pair that must stay whole.
proc scan_share_out {items chain_list room anchor} {
  if {[llength $chain_list] == 1} {
    return [dict create [lindex $chain_list 0] $items]
  }
  set half [expr {[llength $chain_list] / 2}]
  set first [lrange $chain_list 0 $half-1]
  set second [lrange $chain_list $half end]
  foreach side {first second} {
    set side_room($side) 0
    set sum_x 0.0
    set sum_y 0.0
    foreach chain [set $side] {
      incr side_room($side) [dict get $room $chain]
      lassign [dict get $anchor $chain] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x($side) [expr {$sum_x / [llength [set $side]]}]
    set centre_y($side) [expr {$sum_y / [llength [set $side]]}]
  }
  set total 0
  foreach item $items {
    incr total [lindex $item 3]
  }
  set all_room [expr {max(1, $side_room(first) + $side_room(second))}]
  set wanted [expr {round(double($total) * $side_room(first) / $all_room)}]
  set wanted [expr {min($side_room(first), max($total - $side_room(second), $wanted))}]

  # Sort along the line between the two halves
  set direction_x [expr {$centre_x(second) - $centre_x(first)}]
  set direction_y [expr {$centre_y(second) - $centre_y(first)}]
  set keyed {}
  foreach item $items {
    lappend keyed [list [expr {([lindex $item 1] - $centre_x(first)) * $direction_x + ([lindex $item 2] - $centre_y(first)) * $direction_y}] $item]
  }
  set sorted [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]

  # Cut at the wanted count, and keep a pair whole
  # A pair that straddles the cut goes to whichever side has room. Where
  # neither has, the pair goes second and the next single item comes first.
  set taken 0
  set cut 0
  while {$cut < [llength $sorted] && $taken < $wanted} {
    incr taken [lindex $sorted $cut 3]
    incr cut
  }
  if {$taken > $wanted} {
    if {$taken <= $side_room(first)} {
      # the pair fits in the first half
    } elseif {$total - $taken + 2 <= $side_room(second)} {
      incr cut -1
    } else {
      set single [lsearch -start $cut -index 3 $sorted 1]
      if {$single >= 0} {
        set item [lindex $sorted $single]
        set sorted [lreplace $sorted $single $single]
        incr cut -1
        set sorted [linsert $sorted $cut $item]
        incr cut
      }
    }
  }
  return [dict merge \
    [scan_share_out [lrange $sorted 0 $cut-1] $first $room $anchor] \
    [scan_share_out [lrange $sorted $cut end] $second $room $anchor]]
}

# Find the clock roots
# The roots are the clock muxes that scan_clk reaches, and each is named
# after the functional clock port behind its other data input (rx_clk[3]
# gives rx_clk_3).
set scan_clk_port [$block findBTerm scan_clk]
if {$scan_clk_port eq "NULL"} {
  error "scan_stitch: no scan_clk port"
}
set scan_clk_nets [list [$scan_clk_port getNet]]
set muxes {}
for {set index 0} {$index < [llength $scan_clk_nets]} {incr index} {
  foreach load [[lindex $scan_clk_nets $index] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[scan_is_repeater [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend scan_clk_nets [$iterm getNet]
        }
      }
    } else {
      lappend muxes $inst $load
    }
  }
}
set roots {}
foreach {mux scan_pin} $muxes {
  set root_net ""
  set port_name ""
  foreach iterm [$mux getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set root_net $net
      continue
    }
    if {![$iterm isInputSignal] || $iterm eq $scan_pin} {
      continue
    }

    # Walk back through repeaters to a clock port
    while {$port_name eq ""} {
      set bterms [$net getBTerms]
      if {[llength $bterms]} {
        set name [[lindex $bterms 0] getName]
        if {![regexp {^scan_} $name]} {
          set port_name $name
        }
        break
      }
      set driver ""
      foreach driver_iterm [$net getITerms] {
        if {[$driver_iterm isOutputSignal] && [scan_is_repeater [[[$driver_iterm getInst] getMaster] getName]]} {
          set driver [$driver_iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set net ""
      foreach driver_iterm [$driver getITerms] {
        if {[$driver_iterm isInputSignal]} {
          set net [$driver_iterm getNet]
        }
      }
      if {$net eq "" || $net eq "NULL"} {
        break
      }
    }
  }
  if {$root_net eq "" || $port_name eq ""} {
    error "scan_stitch: clock mux [$mux getName] has no output or no functional clock port"
  }
  lappend roots [regsub {\[(\d+)\]$} $port_name {_\1}] $root_net
}
puts "scan_stitch: [expr {[llength $roots] / 2}] clock roots: [dict keys $roots]"

# Trace every root to its flops
# There is no clock tree yet, so a root reaches its flops through wires,
# clock gates and the odd repeater only.
set domain_of [dict create]
set unclocked_loads 0
foreach {domain root_net} $roots {
  set nets [list $root_net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach load [[lindex $nets $index] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set pin [[$load getMTerm] getName]
      if {[$master findMTerm SI] ne "NULL" && $pin eq "CLK"} {
        dict set domain_of [$inst getId] $domain
      } elseif {[regexp {^ICG} $master_name] && $pin eq "CLK"} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
          lappend nets $gated
        }
      } elseif {[scan_is_repeater $master_name]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
          }
        }
      } else {
        incr unclocked_loads
      }
    }
  }
}
puts "scan_stitch: $unclocked_loads clock loads other than scan flops (reset synchronizers, macros)"

# Collect the scan flops
set flops {}
set orphans {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match SDF* [$master getName]] || [$master findMTerm SI] eq "NULL"} {
    continue
  }
  if {![dict exists $domain_of [$inst getId]]} {
    lappend orphans [$inst getName]
    continue
  }
  lappend flops $inst
}
if {[llength $orphans]} {
  error "scan_stitch: [llength $orphans] scan flops reach no clock mux, such as [lrange $orphans 0 4]"
}
set flop_count [llength $flops]
set longest [expr {($flop_count + $chains - 1) / $chains}]
puts "scan_stitch: $flop_count scan flops, at most $longest a chain"

# Pair the synchronizer stages
# A synchronizer bit is one unit, its first stage then its second, so that
# the first stage feeds nothing but its own second stage. The second stage
# is found as the flop of the same synchronizer whose D the first stage
# drives, through repeaters only, since synthesis names it after the
# synchronizer's output and not as a stage.
set second_of [dict create]
set lone_first_stages {}
foreach inst $flops {
  if {![regexp {^(.+)\.stage1} [$inst getName] -> prefix]} {
    continue
  }
  set candidates {}
  set nets [list [[$inst findITerm QN] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      set master_name [[$load_inst getMaster] getName]
      if {[string match SDF* $master_name] && [[$load getMTerm] getName] eq "D" &&
          [string first "$prefix." [$load_inst getName]] == 0 &&
          [dict get $domain_of [$load_inst getId]] eq [dict get $domain_of [$inst getId]]} {
        lappend candidates $load_inst
      } elseif {[scan_is_repeater $master_name]} {
        lappend nets [[$load_inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $candidates] == 1} {
    dict set second_of [$inst getId] [lindex $candidates 0]
  } else {
    lappend lone_first_stages [$inst getName]
  }
}
set paired [dict create]
dict for {id second} $second_of {
  dict set paired [$second getId] 1
}
set units {}
foreach inst $flops {
  set id [$inst getId]
  if {[dict exists $paired $id]} {
    continue
  }
  if {[dict exists $second_of $id]} {
    lappend units [list $inst [dict get $second_of $id]]
  } else {
    lappend units [list $inst]
  }
}
puts "scan_stitch: [llength $units] units, [dict size $second_of] synchronizer pairs, [llength $lone_first_stages] first stages without a second [lrange $lone_first_stages 0 2]"

# Give each unit its home chain
# Lane k's chain takes every rx_clk_k flop and every flop in lane k's
# region. The rest (hub, memories, configuration) form the pool.
set pool {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set lane_units($chain) {}
}
foreach members $units {
  set inst [lindex $members 0]
  set domain [dict get $domain_of [$inst getId]]
  lassign [$inst getLocation] x y
  set item [list $members $x $y [llength $members]]
  set group [$inst getGroup]
  if {[regexp {^rx_clk_(\d+)$} $domain -> lane] && $lane < $chains} {
    lappend lane_units($lane) $item
  } elseif {$group ne "NULL" && [regexp {^lane_(\d+)$} [$group getName] -> lane] && $lane < $chains} {
    lappend lane_units($lane) $item
  } else {
    lappend pool $item
  }
}

# Spill lane flops beyond a chain's length into the pool
# Flops of other clocks go first, farthest from the lane's centre first.
set room [dict create]
set anchor [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set size 0
  set sum_x 0.0
  set sum_y 0.0
  foreach item $lane_units($chain) {
    incr size [lindex $item 3]
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  if {$size == 0} {
    error "scan_stitch: lane $chain has no flops to anchor its chain"
  }
  set centre_x [expr {$sum_x / [llength $lane_units($chain)]}]
  set centre_y [expr {$sum_y / [llength $lane_units($chain)]}]
  if {$size > $longest} {
    set keyed {}
    foreach item $lane_units($chain) {
      set domain [dict get $domain_of [[lindex $item 0 0] getId]]
      set own [expr {$domain eq "rx_clk_$chain"}]
      lappend keyed [list $own [expr {-abs([lindex $item 1] - $centre_x) - abs([lindex $item 2] - $centre_y)}] $item]
    }
    set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    set kept {}
    foreach entry $keyed {
      set item [lindex $entry 2]
      if {$size > $longest && ![lindex $entry 0]} {
        lappend pool $item
        incr size -[lindex $item 3]
      } else {
        lappend kept $item
      }
    }
    set lane_units($chain) $kept
    puts "scan_stitch: lane $chain spills into the pool down to $size flops"
  }
  if {$size > $longest} {
    error "scan_stitch: lane $chain holds $size rx_clk_$chain flops, over $longest"
  }
  dict set room $chain [expr {$longest - $size}]
  dict set anchor $chain [list $centre_x $centre_y]
}

# Share the pool out
set pool_size 0
foreach item $pool {
  incr pool_size [lindex $item 3]
}
set chain_list {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend chain_list $chain
}
set shares [scan_share_out $pool $chain_list $room $anchor]
puts "scan_stitch: pool of $pool_size flops shared out by location"

# Order each chain by clock, then by location
# Within a chain the clocks run configuration, core, transmit, then the
# lane's receive clock, and each clock takes its pool part before its lane
# part. That gives the fewest clock changes and one trip from the north
# edge pins into the lane band.
set domain_rank {cfg_clk 0 core_clk 1 tx_clk 3}
set chain_file [expr {[info exists ::env(SCAN_CHAINS_FILE)] && $::env(SCAN_CHAINS_FILE) ne "" ?
  $::env(SCAN_CHAINS_FILE) : [file join $::env(RESULTS_DIR) scan_chains.txt]}]
set chain_channel [open $chain_file w]
set latch_total 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {

  # Group the chain's units by clock and part
  set clusters [dict create]
  foreach part {pool lane} items [list [dict get $shares $chain] $lane_units($chain)] {
    foreach item $items {
      set domain [dict get $domain_of [[lindex $item 0 0] getId]]
      set rank [expr {[dict exists $domain_rank $domain] ? [dict get $domain_rank $domain] : ([regexp {^rx_clk_} $domain] ? 4 : 2)}]
      dict lappend clusters [list $rank $domain [expr {$part eq "lane"}]] $item
    }
  }

  # Enter at scan_in and snake through each cluster
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no scan_in or scan_out port for chain $chain"
  }
  set pin_box [lindex [[lindex [$scan_in getBPins] 0] getBoxes] 0]
  set entry_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set entry_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set ordered {}
  foreach key [lsort -index 0 -integer [lsort -index 2 -integer [dict keys $clusters]]] {
    set snake [scan_snake [dict get $clusters $key] $entry_x $entry_y]
    lappend ordered {*}$snake
    lassign [lindex $snake end] -> entry_x entry_y
  }

  # Keep a lone first stage off the end
  set last [expr {[llength $ordered] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![regexp {\.stage1} [[lindex $ordered $index 0 end] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan_stitch: chain $chain holds first stages only"
  }
  if {$index != $last} {
    set item [lindex $ordered $index]
    set ordered [linsert [lreplace $ordered $index $index] end $item]
  }

  # Find the chain's input net
  # A port buffer may stand between scan_in and the chain.
  set chain_net [$scan_in getNet]
  while {1} {
    set loads [lmap iterm [$chain_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![scan_is_repeater [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      break
    }
    set buffer [[lindex $loads 0] getInst]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        set chain_net [$iterm getNet]
      }
    }
  }

  # Buffer scan_in where no port buffer stands
  # Ports are buffered before placement, when scan_in had no load. Without
  # a buffer, hold repair after the tree found nothing to change on the
  # first flop's input and spent its iterations there (run-9).
  if {$chain_net eq [$scan_in getNet]} {
    set pin_box [lindex [[lindex [$scan_in getBPins] 0] getBoxes] 0]
    set buffer [scan_port_buffer scan_in_buffer_$chain [$pin_box xMin] [$pin_box yMin]]
    [$buffer findITerm A] connect $chain_net
    set chain_net [odb::dbNet_create $block scan_in_net_$chain]
    [$buffer findITerm Y] connect $chain_net
  }

  # Stitch the flops, with a lockup latch at each change of clock
  # The latch is transparent while the launching flop's clock is low, so it
  # holds the shifted bit through the high phase and the capturing flop of
  # the next clock, whichever way the two trees are skewed, sees the bit of
  # the cycle before.
  set position 0
  set previous ""
  set previous_domain ""
  set changes {}
  foreach item $ordered {
    foreach flop [lindex $item 0] {
      set domain [dict get $domain_of [$flop getId]]
      if {$previous ne "" && $domain ne $previous_domain} {
        set latch_name scan_lockup_${chain}_[llength $changes]
        set chain_net [scan_latch $previous $latch_name $chain_net]
        puts $chain_channel "$chain $position $latch_name [[[$block findInst $latch_name] getMaster] getName] $previous_domain"
        incr position
        lappend changes "$previous_domain>$domain"
      }
      [$flop findITerm SI] connect $chain_net
      set output [$flop findITerm QN]
      set chain_net [$output getNet]
      if {$chain_net eq "NULL"} {
        set chain_net [odb::dbNet_create $block scan_chain_${chain}_$position]
        $output connect $chain_net
      }
      puts $chain_channel "$chain $position [$flop getName] [[$flop getMaster] getName] $domain"
      incr position
      set previous $flop
      set previous_domain $domain
    }
  }

  # Hold the chain's output in a latch at its tail
  # scan_out then changes on the falling edge of the tail's clock and stays
  # through the rising edge, so its hold in shift no longer depends on how
  # early the lane tree clocks the tail against the mean scan_clk arrival
  # that the tester's budget counts from.
  set latch_name scan_out_latch_$chain
  set chain_net [scan_latch $previous $latch_name $chain_net]
  puts $chain_channel "$chain $position $latch_name [[[$block findInst $latch_name] getMaster] getName] $previous_domain"
  incr position
  set length [expr {$position - [llength $changes] - 1}]
  lappend lengths $length
  incr latch_total [llength $changes]

  # Remove the constant on scan_out
  # The tie cell and its buffers go. A buffer that drives the port alone
  # is kept as the port buffer, and the chain's last flop drives it.
  set port_net [$scan_out getNet]
  set net $port_net
  set port_buffer ""
  set removed {}
  while {1} {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1 || [llength [$net getBTerms]] + [llength $loads] != 1} {
      error "scan_stitch: scan_out\[$chain\] is not driven by a constant alone"
    }
    set driver [[lindex $drivers 0] getInst]
    set driver_name [[$driver getMaster] getName]
    if {[regexp {^TIE} $driver_name]} {
      lappend removed $driver
      break
    }
    if {![scan_is_repeater $driver_name]} {
      error "scan_stitch: scan_out\[$chain\] is not driven by a constant alone"
    }
    if {$port_buffer eq "" && $net eq $port_net && [regexp {^BUF} $driver_name]} {
      set port_buffer $driver
    } else {
      lappend removed $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$port_buffer ne ""} {
    [$port_buffer findITerm A] connect $chain_net
  } else {
    set pin_box [lindex [[lindex [$scan_out getBPins] 0] getBoxes] 0]
    set buffer [scan_port_buffer scan_out_buffer_$chain [$pin_box xMin] [$pin_box yMin]]
    [$buffer findITerm A] connect $chain_net
    set out_net [odb::dbNet_create $block scan_out_net_$chain]
    [$buffer findITerm Y] connect $out_net
    $scan_out connect $out_net
  }
  foreach inst $removed {
    set nets [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] || [$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}]
    odb::dbInst_destroy $inst
    foreach net [concat $nets [list $port_net]] {
      if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  puts [format "scan_stitch: chain %2d %5d flops, %d clock changes %s" $chain $length [llength $changes] [join $changes " "]]
}
close $chain_channel

# Trace every chain from the file
# Each element's scan input must sit on the net of the element before it,
# and the last one must drive scan_out, through the port buffer if any.
set chain_channel [open $chain_file r]
set expected [dict create]
while {[gets $chain_channel line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  dict lappend expected [lindex $fields 0] [lindex $fields 2]
}
close $chain_channel
set broken {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set good [dict exists $expected $chain]
  foreach name [expr {$good ? [dict get $expected $chain] : {}}] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set good 0
      break
    }
    set input [$inst findITerm SI]
    set output [$inst findITerm QN]
    if {$input eq "NULL"} {
      set input [$inst findITerm D]
      set output [$inst findITerm Q]
    }
    if {[$input getNet] ne $net} {
      set good 0
      break
    }
    set net [$output getNet]
  }
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  if {$good && $net ne $out_net} {
    set good 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] eq $out_net} {
        set good 1
      }
    }
  }
  if {!$good} {
    lappend broken $chain
  }
}
if {[llength $broken]} {
  error "scan_stitch: chains $broken do not trace from scan_in to scan_out"
}
puts "scan_stitch: $flop_count flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $latch_total lockup latches and $chains tail latches, every chain traced"
puts "scan_stitch: chains written to $chain_file"
