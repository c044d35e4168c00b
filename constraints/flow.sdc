# d2dx_port constraints for the implementation flow

# Functional mode
source constraints/func.sdc

# Free scan_en for repair
# The flow repairs one mode. With scan_en free, the scan data path between
# neighbouring flops of one clock is timed in that functional clock as well,
# so the flow's hold repair also covers shifting. Sign-off times func and
# shift each with its own case analysis.
unset_case_analysis [get_ports scan_en]

# Free scan_mode for repair
# scan_mode is constant in both modes, so repair never buffered its nets:
# the inverters of scan_mode in the reset synchronizers' bypass drive
# hundreds of reset gates, at up to 789 ps of slew (scan-t1), and the port
# itself ran unbuffered to every clock mux (1.99 ns in run-13). Free, they
# are ordinary nets to repair_design. scan_mode has no input delay, so no
# path from it is timed.
unset_case_analysis [get_ports scan_mode]

# Give scan_in the shift mode's hold budget
# In shift, scan_in counts from the mean scan_clk arrival over every
# register, which lies before the core_clk registers' own mean. The chain
# heads behind scan_in then missed hold in shift alone, which the flow,
# repairing only func, never saw (run-13: -24 ps at scan_in[6] to
# addr[2]/SI). The hold budget here is larger by 50 ps, so that the flow's
# repair covers it. func's 470 ps setup budget on scan_in stays, so that the
# hold delay that repair adds must fit under it: with 100 ps more hold and
# that budget freed, repair put HB delay cells on the chain heads that
# missed func setup at SS by up to 136.8 ps in run-16. With 50 ps and the
# budget kept, the tree stage met both: func setup at SS +30.6 ps and shift
# hold at FF +48.4 ps on the chain heads (cts-s1, estimated parasitics).
# scan_out needs no such budget, since its tail latch holds it for half a
# scan_clk period in shift.
set_input_delay -min -50 {*}[at_mean_arrival core_clk] $scan_inputs

# Give the AXI inputs the shift mode's hold budget
# In shift, the AXI inputs count from the mean scan_clk arrival, which lies
# about 50 ps after the mean cfg_clk arrival that func counts from (run-16:
# 352 against 300 ps at SS, 249 against 196 ps at FF). Seven of them into
# u_cfg missed shift hold at FF by up to 4.3 ps in run-16, which the flow,
# repairing only func, never saw. The hold budget here is 60 ps larger, so
# that the flow's repair covers shift; their 940 ps setup budget within
# cfg_clk's 1,882 ps period leaves room for the delay cells.
set_input_delay -min -60 {*}[at_mean_arrival cfg_clk] $axi_inputs
