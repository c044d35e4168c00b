[options]
mode prove
depth 8

[engines]
smtbmc z3

[script]
read_slang d2dx_pkg.sv stubs.sv d2dx_script.sv harness.sv --top script_port_proof
prep -top script_port_proof

[files]
rtl/d2dx_pkg.sv
d2dx_script.sv rtl/d2dx_script.sv
tests/cases/script_port/stubs.sv
tests/cases/script_port/harness.sv
