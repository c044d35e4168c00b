# d2dx_port constraints for the implementation flow

# Functional mode
source constraints/func.sdc

# Free scan_en for repair
# The flow repairs one mode. With scan_en free, the scan data path between
# neighbouring flops of one clock is timed in that functional clock as well,
# so the flow's hold repair also covers shifting. Sign-off times func and
# shift each with its own case analysis.
unset_case_analysis [get_ports scan_en]

# Lockup latches pass data between clocks only while shifting, when every
# clock is scan_clk, so their paths into another functional clock are false.
set lockup_latches [get_cells -quiet -filter "ref_name =~ DLL*" *]
if {[llength $lockup_latches]} {
  set_false_path -from $lockup_latches
}
