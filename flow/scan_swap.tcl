# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "scan_swap: no scan_en port"
}
set scan_en_net [$scan_en_port getNet]

# Collect the plain flops of every Vt
set plain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} {
    lappend plain_flops $inst $vt
  }
}

# Save the constraints before the swap
# Constraints that name a flop (the crossing bounds) lose it when the flop is
# destroyed and written back empty. The constraints are written out here by
# name and read back once every flop stands again under its own name.
set sdc_channel [file tempfile sdc_copy scan_swap.sdc]
close $sdc_channel
write_sdc $sdc_copy

# Replace each flop by its scan twin of the same Vt
# odb swaps masters only between cells with the same pins, so each flop is
# rebuilt under its own name with every net, its place and its group. SI
# stays open until the chains are stitched after global placement, because
# only then are the neighbours known. SE goes to scan_en now.
set swapped [dict create]
foreach {inst vt} $plain_flops {
  set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no SDFHx1_ASAP7_75t_$vt for [$inst getName]"
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  foreach {pin net} $nets {
    set iterm [$scan_flop findITerm $pin]
    if {$iterm eq "NULL"} {
      error "scan_swap: [$scan_master getName] has no pin $pin"
    }
    $iterm connect $net
  }
  [$scan_flop findITerm SE] connect $scan_en_net
  dict incr swapped [$scan_master getName]
}

# Bind the constraints to the scan flops
sta::clear_sta
read_sdc $sdc_copy
file delete $sdc_copy

# Report the swap
set total 0
dict for {master count} $swapped {
  puts [format "scan_swap: %6d %s" $count $master]
  incr total $count
}
puts "scan_swap: $total flops swapped, SE on [$scan_en_net getName], SI open until stitching"

# Count the flops that stay without scan
# These are the reset synchronizers, whose asynchronous reset no scan flop
# of the kit has. Shift mode bypasses them.
set kept [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    dict incr kept $master
  }
}
dict for {master count} $kept {
  puts [format "scan_swap: %6d %s kept without scan" $count $master]
}
