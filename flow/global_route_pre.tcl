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

# Keep congestion allowed for the rest of the stage
source [file join [file dirname [info script]] allow_congestion.tcl]
