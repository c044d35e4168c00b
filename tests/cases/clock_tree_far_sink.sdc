# Clock of the far-sink clock tree case

create_clock -name core_clk -period 941.176 [get_ports core_clk]
