name,figure,value
d2dx_port,bench_nak_replay_cycles,6
d2dx_port,bench_rx_latency_cycles,8.15
d2dx_port,bench_throughput_gbyte_s,32
d2dx_port,cell_area_um2,14361.8
d2dx_port,core_area_um2,65393
d2dx_port,die_area_um2,67669.9
d2dx_port,excepted_endpoints,4098
d2dx_port,exceptions,18
d2dx_port,hold_slack_ns,-0.007985
d2dx_port,max_delays_ns,0.6
d2dx_port,period_ns,0.941176
d2dx_port,power_mw,100.152
d2dx_port,setup_slack_ns,0.019413
d2dx_port,synth_cells,87150
d2dx_port,timed_endpoints,71790
d2dx_port,wire_length_um,983679
