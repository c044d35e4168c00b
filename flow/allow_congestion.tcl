# Congestion allowed in every global route

# Add -allow_congestion to global_route and repair_antennas
# The flow passes GLOBAL_ROUTE_ARGS, and with it -allow_congestion, to the
# first global route only. Its incremental route after power recovery
# reads its flags afresh and stopped on the overflow that the first route
# accepted (GRT-0116 in run-7c), and repair_antennas, which reroutes its
# diodes with the same router, clears the setting, after which estimating
# parasitics from the routes failed (EST-0005 in run-7c). Both commands
# therefore get the flag on every call, in global and detailed routing.
foreach command {global_route repair_antennas} {
  if {[info commands ::${command}_stock] ne ""} {
    continue
  }
  rename ::$command ::${command}_stock
  proc ::$command {args} [string map [list COMMAND $command] {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::COMMAND_stock {*}$args]
  }]
}
