# Gwadar-D2DX

Gwadar-D2DX is one port of a die-to-die link exerciser: one side of a
256-byte flit adapter over an x16 module, with CRC per flit, go-back-N
replay with ack and nak in the flit header, credits for four protocol
queues, a script engine that injects faults at programmed flit numbers,
and capture of received beats. It is the flat block `d2dx_port`, written
in SystemVerilog and implemented on ASAP7 in OpenROAD-flow-scripts at a
1.0625 GHz core clock, with 16 fakeram macros.

![Run-5 after the clock tree and its repair: lanes in colour, other cells grey, macros blue](runs/layout_placed.png)

The design is **not signed off**. The RTL, testbench, models and
constraints are in, and run-5 is the first pass through scan, clock trees
and routing; its misses stand in `signoff/pending` and below. RTL freeze
has not been declared.

## Targets and results

Bench figures come from `signoff run --only lock,design,bench` on commit
`be8021e` (RTL of `4151aab`). Layout figures come from run-5 (RTL
`4151aab`, flow of `3e931c4` with the pin placement before `4d7d7a3` and the constraints before `2dc869d`), described in `runs/first_pass.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, weaker direction | at least 32.0 GB/s | 32.0 GB/s | bench `test=workload` |
| Lane pin to destriped beat | at most 10 core cycles | 8.15 cycles (worst release offset) | bench `test=latency` |
| Nak to first replayed beat | at most 8 core cycles | 6 cycles (nak at a flit boundary) | bench `test=latency` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 25 of 30, 19 of 20 | `signoff run --only mutants` on `be8021e` |
| Line and branch coverage | 90% | 97.9% of lines, 97.5% of branches | `signoff run --only coverage` on `be8021e` |
| Setup slack at SS after placement | within about 5% of 941 ps (-47 ps) | -255 ps (TNS -12.1 ns) before any repair; +0.7 ps, no violating endpoint, after the tree's setup repair at placement parasitics | run-5 |
| Cells after synthesis | at most 150,000 (planned about 50,000) | 86,744 at `DESKEW_DEPTH` 6 | run-5 |
| Scan chains | 16 of at most 1,000 flops | 16 of 1,079 to 1,080 | run-5, floorplan check |
| Utilization over the L-shaped core | 52% | 55.7% after detailed placement | run-5, floorplan check |
| core_clk insertion and skew | 350 ps, 80 ps | 706 ps, 202 ps at SS; 496 ps, 199 ps at FF (estimated wires) | run-5 after the tree, clock tree report |
| rx_clk insertion and skew | 350 ps, 80 ps | 152 to 204 ps, at most 15.6 ps at SS | run-5 after the tree, clock tree report |
| tx_clk insertion | 350 ps | 413 ps at SS, 291 ps at FF | run-5 after the tree, clock tree report |
| cfg_clk insertion and skew | 350 ps, 80 ps | 272 ps, 60 ps at SS, and about 300 ps earlier than core_clk | run-5 after the tree, clock tree report |
| Gray bus launch to first stage | at most 600 ps | 235.3 ps SS, 107.3 ps FF (all 64 buses) | run-5 after the tree, estimated wires, Gray bus report |
| Gray bus arrival spread | at most 120 ps | 116.2 ps SS, 98.0 ps FF | same |
| SLVT share | at most 35% of cells | 7.81% | run-5 after the tree, SLVT check |
| Hold slack after repair | not negative | -215.7 ps (TNS -11.86 ns) | run-5 after the tree, placement parasitics |
| Static IR drop | at most 3% | not measured (no routed database) | |
| Early sign-off (lock, placement, sdc, constrained, exceptions) | pass | 5 of 5 pass | `signoff run --early` on run-5's tree database, configuration of `739f689` |

## Closed and open

Closed:

- Specification, interface, implementation, integration notes and the
  design review table in `doc/`.
- Python reference model with 40 tests, and Murphi models of the replay,
  ack/nak and credit protocol and of the nak-to-replay pipeline
  (`make model`; their findings are in the specification).
- RTL of every unit at full size, with `DESKEW_DEPTH` set to 6.
- The self-checking bench: 12 runs pass under the sign-off tool, including
  deskew across the full range, each reset alone and at its minimum
  length, lane shift, the far-side cases and equal latency on every lane.
  Coverage is above 90%.
- Constraints for modes `func` and `shift`, the clock-domain crossings
  listed for sign-off (the crossings check passes 12 of 12 items on run-5's
  tree database, chains and lockup latches included), and the floorplan
  check.
- Scan: flop swap after the floorplan and 16 chains stitched by location
  with lockup latches; the scan shift simulation flushes all 16 chains of
  the stitched netlist.
- The project's own checks, each seen to fail on a bad input: the Gray bus
  report, the clock tree report, the SLVT share, the four-state simulation
  and the scan shift simulation (`make signoff` runs them after `signoff`).

Open:

- Routing. Run-5 reached global routing after the tree and its repair,
  and global routing did not converge: 20,621 overflowing tracks at 42%
  average use, most of them around the replay buffer's channels and in the
  middle of the lane band (`runs/first_pass.rst`). There is no routed
  database, GDS or full `signoff run` in either mode yet, so IR drop, DRC,
  LVS, power, extracted timing and the per-bus report from extracted
  timing are not measured.
- core_clk's tree: 706 ps insertion and 202 ps skew at SS against 350 and
  80 ps, from the stock builder below a root at the north edge. tx_clk's
  insertion is 413 ps at SS against 350 ps. An own trunk is not built.
- cfg_clk is clocked about 300 ps before core_clk. The hold repair after
  the tree stops at -215.7 ps (TNS -11.86 ns). Two ways to put a delay
  chain at the cfg root failed in the tools (see the implementation
  notes, section Clocking).
- Setup before any repair is -255 ps after detailed placement, from the
  gather of the receive flags into each lane's read decision. Setup repair
  after the tree reaches zero violations at placement parasitics.
- Legalizing the lane regions moves about 19,000 cells and adds 65% of
  wire length, because global placement does not see the regions.
- Utilization over the L-shaped core is 58.2% after the tree's repair,
  above the 52% +- 6 band (6,527 hold buffers).
- Scan chains are 1,079 to 1,080 flops against 1,000 (`signoff/pending`).
- Mutants: 25 of 30 against 26 (`signoff/pending`); the survivors and why
  no port test sees them are listed there.
- With one lane shifted by the whole `DESKEW_DEPTH`, the link carries
  0.854 of full rate (see the specification, FIFO depth); the bench
  measures 0.900 at a full shift of lane 0.
- RTL freeze and the outline at 52% utilization are not declared.
- The hand-off views (abstract LEF, Liberty timing model, SPEF, SDC) have
  no Makefile target yet.

## Using the repository

You need the tools of this machine: OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator 5,
Python 3.11 with pytest, and the sign-off command `signoff`, which is the
project's sign-off tool. `make model` also needs Rumur.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command that CI runs: pytest, `signoff run --only lock,design,bench,mutants`, the flow through global placement, the floorplan check and its two bad inputs, and `signoff run --early` |
| `make place` | Synthesis, floorplan, scan swap and stitch, and placement in `build/orfs` |
| `make final` | The flow to GDS: clock trees, routing and finishing |
| `make model` | The Murphi models and their broken copies, outside CI |
| `make signoff` | The whole flow, a full sign-off run, and the project's own checks (SLVT share, four-state simulation, scan shift simulation, Gray bus and clock tree reports at SS and FF, and each check's bad input), failing at the end where any failed |

The design has one level, so flat timing across a hierarchy does not
apply to it. The Makefile does not build the hand-off views (abstract LEF,
Liberty timing model, SPEF, SDC) yet.
