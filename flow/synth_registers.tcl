# Register mapping before synthesis

# Map memories to flip-flops
# Mapped here, before synthesis widens a memory or moves its address
# registers into the read ports, every word stays in flip-flops under its
# RTL name (u_rx_align.count was widened eightfold in run-9, and two address
# registers lost their names).
memory_collect
memory_map

# Keep every flip-flop
# Yosys otherwise merges flip-flops with equal inputs (lane 0's read_history
# serves all 16 lanes, a Gray pointer's top bit goes under the binary name)
# and drops constant ones, 158 in all. The rtl check pairs those only by a
# search that stops after 30 minutes, and in run-13's full sign-off run it
# stopped and failed 882 next states.
setattr -set keep 1 t:\$*dff* t:\$_*DFF*
