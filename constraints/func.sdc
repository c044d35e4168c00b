# d2dx_port functional mode

# core_clk
create_clock -name core_clk -period 941.176 [get_ports core_clk]
set_clock_uncertainty -setup 28.235 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# cfg_clk
# cfg_clk is core_clk divided by two in the chip clock unit, with rising edges
# aligned, so the two are timed as one synchronous pair. Its period is set to
# exactly twice core_clk's to keep their edges common.
create_clock -name cfg_clk -period 1882.352 [get_ports cfg_clk]
set_clock_uncertainty -setup 56.471 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

# rx_clk_0 to rx_clk_15
for {set lane 0} {$lane < 16} {incr lane} {
  create_clock -name rx_clk_$lane -period 1000 [get_ports [format {rx_clk[%d]} $lane]]
}
set_clock_uncertainty -setup 30 [get_clocks rx_clk_*]
set_clock_uncertainty -hold 10 [get_clocks rx_clk_*]

# tx_clk
create_clock -name tx_clk -period 1000 [get_ports tx_clk]
set_clock_uncertainty -setup 30 [get_clocks tx_clk]
set_clock_uncertainty -hold 10 [get_clocks tx_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Fakeram has a typical view only, so its delays carry a 10% derate in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]

# Test control
# The tester holds scan_mode and scan_en low in functional operation, which
# selects the functional clock at every clock mux and the functional data
# input at every scan flop.
set_case_analysis 0 [get_ports scan_mode]
# scan_en is low for the same reason.
set_case_analysis 0 [get_ports scan_en]

# Scan lockup latches
# A lockup latch passes data from one clock's scan flops to the next
# clock's scan input, which only shifting uses, when every clock is
# scan_clk. The functional clocks on either side are unrelated, so these
# paths get the crossing bound and no hold check in this mode. The latches
# exist from chain stitching on.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
  set_max_delay 600 -ignore_clock_latency -from $lockup_latches
  # Hold across the unrelated clocks is only checked in shift mode, where one clock drives both sides.
  set_false_path -hold -from $lockup_latches
}

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# PHY receive, against rx_clk at the pin
for {set lane 0} {$lane < 16} {incr lane} {
  set lane_inputs [list [format {rx_valid[%d]} $lane]]
  for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
    lappend lane_inputs [format {rx_data[%d]} $bit]
  }
  set_input_delay 350 -clock rx_clk_$lane [get_ports $lane_inputs]
}

# PHY transmit, against tx_clk at the pin
set_output_delay -max 400 -clock tx_clk [get_ports {tx_data[*] tx_valid[*]}]
set_output_delay -min 0 -clock tx_clk [get_ports {tx_data[*] tx_valid[*]}]

# AXI4-Lite and interrupt, against the mean cfg_clk arrival
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid cfg_irq}]
set cfg_outside [at_mean_arrival cfg_clk]
set_input_delay -max 940 {*}$cfg_outside $axi_inputs
set_input_delay -min 0 {*}$cfg_outside $axi_inputs
set_output_delay -max 940 {*}$cfg_outside $axi_outputs
set_output_delay -min 0 {*}$cfg_outside $axi_outputs

# Scan ports, held static by the tester in functional operation
# Each chain starts on core_clk or cfg_clk flops and ends in a latch on its
# lane's rx_clk, so the ports are timed against those clocks, with half a
# period each way. The tail latch passes scan_out while rx_clk is low, so
# scan_out's budget counts from the falling edge.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay -max 470 {*}[at_mean_arrival core_clk] $scan_inputs
set_input_delay -min 0 {*}[at_mean_arrival core_clk] $scan_inputs
for {set chain 0} {$chain < 16} {incr chain} {
  set scan_output [get_ports [format {scan_out[%d]} $chain]]
  set_output_delay -max 500 -clock_fall {*}[at_mean_arrival rx_clk_$chain] $scan_output
  set_output_delay -min 0 -clock_fall {*}[at_mean_arrival rx_clk_$chain] $scan_output
}

# Asynchronous resets
foreach reset {core_rst_n cfg_rst_n rx_rst_n tx_rst_n} {
  # The reset is asserted asynchronously and released through a synchronizer
  # in every clock that it serves. The release must reach each first stage
  # within the crossing bound.
  set_max_delay 600 -ignore_clock_latency -from [get_ports $reset]
  # Hold has no meaning for an edge that comes with no clock.
  set_false_path -hold -from [get_ports $reset]
}

source constraints/crossings.sdc
