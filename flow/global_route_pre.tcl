# Global route preparation

# Take the tree's non-default rules off
# The tree builder gives the root nets of each tree double spacing. Global
# routing that cannot clear its overflow drops those rules one net at a
# time and repeats all its iterations for each (run-7 had 112 such nets),
# which kept it going for hours. The nets keep their clock layers M4 to M7.
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr count
  }
}
puts "grt: non-default rules taken off $count nets"

# Keep congestion allowed for every global route of the stage
# The flow passes GLOBAL_ROUTE_ARGS, and with it -allow_congestion, to the
# first route only. The incremental route after its power recovery reads
# its flags afresh and then stops on the overflow that the first route
# accepted (GRT-0116 in run-7c), so each call gets the flag.
if {[info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::global_route_stock {*}$args]
  }
}
