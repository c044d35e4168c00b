# Memory mapping before synthesis

# Map memories to flip-flops
# Mapped here, before synthesis widens a memory or moves its address
# registers into the read ports, every word stays in flip-flops under its
# RTL name (u_rx_align.count was widened eightfold in run-9, and two address
# registers lost their names).
memory_collect
memory_map
