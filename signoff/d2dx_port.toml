# Sign-off configuration of the flat block d2dx_port

include = "signoff/d2dx_port.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/orfs/results/asap7/d2dx_port/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/d2dx_port/base/6_final.odb"
gds = "build/orfs/results/asap7/d2dx_port/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# fakeram timing views with their power groups removed, made by scripts/make_fakeram_libs.tcl
[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/fakeram/fakeram_256x128.lib", typical = "build/fakeram/fakeram_256x128.lib", fast = "build/fakeram/fakeram_256x128.lib" }

[[macro]]
name = "fakeram_256x64"
lib = { slow = "build/fakeram/fakeram_256x64.lib", typical = "build/fakeram/fakeram_256x64.lib", fast = "build/fakeram/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_256x32"
lib = { slow = "build/fakeram/fakeram7_256x32.lib", typical = "build/fakeram/fakeram7_256x32.lib", fast = "build/fakeram/fakeram7_256x32.lib" }

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
