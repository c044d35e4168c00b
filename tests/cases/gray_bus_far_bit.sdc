# Clocks of the far-bit Gray bus case

create_clock -name core_clk -period 941.176 [get_ports core_clk]
create_clock -name rx_clk_0 -period 1000 [get_ports {rx_clk[0]}]
