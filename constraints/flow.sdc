# d2dx_port constraints for the implementation flow

# Functional mode
source constraints/func.sdc

# Free scan_en for repair
# The flow repairs one mode. With scan_en free, the scan data path between
# neighbouring flops of one clock is timed in that functional clock as well,
# so the flow's hold repair also covers shifting. Sign-off times func and
# shift each with its own case analysis.
unset_case_analysis [get_ports scan_en]
