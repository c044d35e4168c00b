# d2dx_port clock domain crossings

# Gray pointer buses
# Each lane has four: the elastic buffer's write pointer (rx_clk to core_clk)
# and read pointer (core_clk to rx_clk), and the transmit FIFO's write pointer
# (core_clk to tx_clk) and read pointer (tx_clk to core_clk). The pointer
# register and its synchronizer sit in the same lane unit. Each bound runs
# from the launching clock to the first stage, because synthesis merges a
# Gray register's top bit with the binary pointer's and names it after the
# binary one.
for {set lane 0} {$lane < 16} {incr lane} {
  set rx_clock rx_clk_$lane
  foreach {unit pointer source} [list u_rx_lane wr_gray $rx_clock u_rx_lane rd_gray core_clk \
                                      u_tx_lane wr_gray core_clk u_tx_lane rd_gray tx_clk] {
    set first_stage [get_cells [format {gen_lane[%d].%s.u_%s_sync.stage1*} $lane $unit $pointer]]
    # The two clocks are unrelated, so no edge pair gives a meaningful setup
    # check. The bound of 600 ps from launch to the first synchronizer stage
    # keeps the bits of one pointer change within one capture cycle.
    set_max_delay 600 -ignore_clock_latency -from [get_clocks $source] -to $first_stage
    # The synchronizer resolves any hold violation across the unrelated clocks.
    set_false_path -hold -from [get_clocks $source] -to $first_stage
  }
}

# Elastic buffer overflow flag
for {set lane 0} {$lane < 16} {incr lane} {
  set first_stage [get_cells [format {gen_lane[%d].u_rx_lane.u_overflow_sync.stage1*} $lane]]
  # The overflow flag is a toggle that changes at most once in several
  # rx_clk cycles and is synchronized into core_clk, so it gets the
  # pointers' bound.
  set_max_delay 600 -ignore_clock_latency -from [get_clocks rx_clk_$lane] -to $first_stage
  # The synchronizer resolves any hold violation across the unrelated clocks.
  set_false_path -hold -from [get_clocks rx_clk_$lane] -to $first_stage
}

# Elastic buffer and transmit FIFO storage
# A word is read only after the write pointer that covers it has passed both
# synchronizer stages in the reading clock, so it has been stable for at least
# one full reading cycle when the read register takes it. A bound of one
# reading period would be enough. The bound is held at 600 ps instead, the
# longest set_max_delay that the sign-off limits allow.
#
# The receive words stand either directly in the lane unit or in one
# generate block per entry (gen_entry[i].entry), depending on how the lane
# gates their clocks. Both names are searched.
for {set lane 0} {$lane < 16} {incr lane} {
  set rx_lane [format {gen_lane[%d].u_rx_lane} $lane]
  set rx_entries [get_cells -quiet [list "$rx_lane.entry*" "$rx_lane.gen_entry*.entry*"]]
  if {![llength $rx_entries]} {
    error "crossings: no elastic buffer words found in $rx_lane"
  }
  # Elastic buffer words written in rx_clk and read in core_clk, stable before they are read.
  set_max_delay 600 -ignore_clock_latency -from $rx_entries -to [get_clocks core_clk]
  # The pointer handshake keeps the word stable across the read edge, so hold is met by design.
  set_false_path -hold -from $rx_entries -to [get_clocks core_clk]

  set tx_entries [get_cells [format {gen_lane[%d].u_tx_lane.entry*} $lane]]
  # FIFO words written in core_clk and read in tx_clk, stable before they are read.
  set_max_delay 600 -ignore_clock_latency -from $tx_entries -to [get_clocks tx_clk]
  # The pointer handshake keeps the word stable across the read edge, so hold is met by design.
  set_false_path -hold -from $tx_entries -to [get_clocks tx_clk]
}
