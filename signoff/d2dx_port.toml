# Sign-off configuration of the flat block d2dx_port

include = "signoff/d2dx_port.limits.toml"
design = "design.json"
patience = 3

# cfg_clk is core_clk divided by two, edge-aligned, from the same clock unit
related_clocks = [["cfg_clk", "core_clk"]]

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

# Scan ports in functional operation
# The tester holds them static outside shift mode. The specification gives
# them no functional budget, so func.sdc times them with half a period each
# way to keep their paths bounded.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.5]

# fakeram timing views with their power groups removed, made by scripts/make_fakeram_libs.py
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

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["gen_lane[*].u_rx_lane.wr_gray", "gen_lane[*].u_rx_lane.rd_gray", "gen_lane[*].u_tx_lane.wr_gray", "gen_lane[*].u_tx_lane.rd_gray", "gen_lane[*].u_rx_lane.overflow_toggle"]
reason = "Gray pointers of the 16 elastic buffers and 16 transmit FIFOs, and the elastic buffer overflow toggle, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["gen_lane[*].u_rx_lane.entry"]
to = ["gen_lane[*].u_rx_lane.lane_word", "gen_lane[*].u_rx_lane.read_word"]
reason = "elastic buffer words, read in core_clk only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["gen_lane[*].u_tx_lane.entry"]
to = ["gen_lane[*].u_tx_lane.lag", "gen_lane[*].u_tx_lane.tx_data", "gen_lane[*].u_tx_lane.tx_valid"]
reason = "transmit FIFO words, read in tx_clk only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.stage1", "u_core_rst_sync.stage2"]
reason = "core reset, asserted asynchronously and released through the core_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_rst_sync.stage1", "u_cfg_rst_sync.stage2"]
reason = "AXI reset, asserted asynchronously and released through the cfg_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["tx_rst_n"]
to = ["u_tx_rst_sync.stage1", "u_tx_rst_sync.stage2"]
reason = "PHY transmit reset, asserted asynchronously and released through the tx_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["gen_lane[*].u_rx_lane.u_rx_rst_sync.stage1", "gen_lane[*].u_rx_lane.u_rx_rst_sync.stage2"]
reason = "PHY receive reset, asserted asynchronously and released through each lane's rx_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["gen_lane[*].u_rx_lane.u_core_rst_seen_sync.stage1", "u_cfg.u_core_rst_seen_sync.stage1", "u_core_rst_seen_tx_sync.stage1"]
reason = "core reset seen in each rx_clk, in cfg_clk and in tx_clk through plain two-stage synchronizers, so assertion and release both land on a clock edge"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_rst_seen_sync.stage1"]
reason = "receive reset seen in core_clk through a plain two-stage synchronizer, which takes the link down"

[[crossing]]
scheme = "reset"
from = ["tx_rst_n"]
to = ["u_tx_rst_seen_sync.stage1"]
reason = "transmit reset seen in core_clk through a plain two-stage synchronizer, which takes the link down"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch at each change of clock domain along a scan chain holds the data half a cycle, so shifting across domains with different tree delays keeps its hold margin"

[[allow]]
what = "latch"
names = ["scan_out_latch_*"]
reason = "a latch at each chain's tail passes the shifted bit to scan_out on the falling edge of the tail's clock, so scan_out holds through the rising edge whatever the tail's clock arrival against the tester's reference"

# AXI byte address bits
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register and window word is 32 bits wide and word-aligned, so the two byte address bits select nothing"

# A core reset in each of the nine core_clk cycles after a received flit's
# last beat, with CRC_ERROR read as clear after each. It stands beside the
# locked bench, which cannot take new runs.
[[extra_bench]]
top = "d2dx_core_reset_tb"
files = ["tb/d2dx_bench_pkg.sv", "tb/d2dx_phy_model.sv", "tests/bench/d2dx_core_reset_tb.sv"]
plusargs = ["+run=core_reset"]
