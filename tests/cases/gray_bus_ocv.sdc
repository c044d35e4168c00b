# Clocks of the Gray bus cases with clock trees

create_clock -name core_clk -period 941.176 [get_ports core_clk]
create_clock -name rx_clk_0 -period 1000 [get_ports {rx_clk[0]}]

# On-chip variation
# The cases are a few cells and wires, so a 15% derate stands in for the 5% of a full tree and path.
set_timing_derate -early 0.85
set_timing_derate -late 1.15
