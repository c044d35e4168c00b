# d2dx_port scan shift mode

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Fakeram has a typical view only, so its delays carry a 10% derate in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]

# Test control
# The tester holds scan_mode high for the whole shift. Every clock mux then
# passes scan_clk, so all registers shift in one domain, and the reset
# synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds scan_en high while shifting, which selects the scan input
# of every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# The tester holds every reset high while shifting. The reset
# synchronizers' outputs are forced high by scan_mode as well, so their
# stages, which have no scan input, take no part in the shift.
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n rx_rst_n tx_rst_n}]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Tester pins, against the mean scan_clk arrival
set tester_inputs [all_inputs -no_clocks]
set scan_outside [at_mean_arrival scan_clk]
set_input_delay -max 3000 {*}$scan_outside $tester_inputs
set_input_delay -min 0 {*}$scan_outside $tester_inputs
set_output_delay -max 3000 {*}$scan_outside [all_outputs]
set_output_delay -min 0 {*}$scan_outside [all_outputs]

# Functional inputs of the crossing registers
# scan_en selects SI at every scan flop while shifting, and the scan shift
# simulation flushes every chain through these registers. In func their D
# inputs come from another clock or from a PHY port, and here both sides
# run on scan_clk through trees that were never balanced with each other.
# The SDFH Liberty keeps one setup and one hold arc on D without a
# condition on SE, so these D inputs are taken out of timing in this mode.
set crossing_captures [get_cells [list \
  {gen_lane*.u_rx_lane.u_wr_gray_sync.stage1*} {gen_lane*.u_rx_lane.u_rd_gray_sync.stage1*} \
  {gen_lane*.u_tx_lane.u_wr_gray_sync.stage1*} {gen_lane*.u_tx_lane.u_rd_gray_sync.stage1*} \
  {gen_lane*.u_rx_lane.u_overflow_sync.stage1*} {gen_lane*.u_rx_lane.in_word*} \
  {gen_lane*.u_rx_lane.read_word*} {gen_lane*.u_rx_lane.lane_word*} {gen_lane*.u_tx_lane.tx_data*} \
  {gen_lane*.u_tx_lane.tx_valid*} {gen_lane*.u_tx_lane.lag*}]]
set_false_path -to [get_pins -of_objects $crossing_captures -filter "lib_pin_name == D"]
