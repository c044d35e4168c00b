# Dump of a placed database for the layout picture

read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach region [$block getRegions] { foreach box [$region getBoundaries] { puts $out "region [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]" } }
foreach inst [$block getInsts] {
  set b [$inst getBBox]
  set m [$inst getMaster]
  set g [$inst getGroup]
  set gname [expr {$g eq "NULL" ? "-" : [$g getName]}]
  # After the tree the lane groups are gone, so lane cells are found by name
  if {$gname eq "-" && [regexp {^gen_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> lane]} {
    set gname lane_$lane
  }
  if {[$m isBlock]} { set kind macro } elseif {[string match TAPCELL* [$m getName]]} { set kind tap } else { set kind cell }
  puts $out "$kind $gname [$b xMin] [$b yMin] [$b xMax] [$b yMax] [$inst getOrient]"
}
foreach term [$block getBTerms] { foreach pin [$term getBPins] { foreach box [$pin getBoxes] { puts $out "pin [$term getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]" } } }
close $out
