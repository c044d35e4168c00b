# Gwadar-D2DX

Gwadar-D2DX is one port of a die-to-die link exerciser: one side of a
256-byte flit adapter over an x16 module, with CRC per flit, go-back-N
replay with ack and nak in the flit header, credits for four protocol
queues, a script engine that injects faults at programmed flit numbers,
and capture of received beats. It is the flat block `d2dx_port`, written
in SystemVerilog and implemented on ASAP7 in OpenROAD-flow-scripts at a
1.0625 GHz core clock, with 16 fakeram macros.

![The tree-stage database that run-18 and run-19 share: lane regions along the south edge and up the notch's west side, replay and script macros in the north-west, capture in the north-east, hub logic between them](runs/floorplan_small.png)

The design is **signed off**: run-20, one `make signoff` of `c4da9fa`
from a clean clone with `build/` linked to an empty folder, ended with
`SIGNOFF PASS d2dx_port: 27 passed` from `signoff run
signoff/d2dx_port.toml --record -j 5`, and every project check in the
same recipe passed. It took 262 minutes on 15 cores, with other jobs beside it (the route
stage 109.5 minutes at 41.6 GB). Its final DEF, netlist and threshold swaps are
byte-identical to run-19's, which first signed the block off, so the
figures below are run-20's and run-19's alike. The records are
`runs/handoff_views.rst` (run-20) and `runs/slew_repeater.rst` (run-19);
`runs/floorplan.png` is the full floorplan picture with its legend and
`runs/layout_final.png` the routed GDS.

Release 1.2 is commit `e55c9b6`: the same block, with hand-off views
that are right for hold and plain SDC, built by `make handoff` at
`c570b41` from run-20's final database. Release 1.1 (commit `2e87796`)
carries run-19's signed-off figures with the earlier views. Release 1.0
(commit `00da358`) carries run-17's figures and was not signed off.

## Targets and results

Figures come from run-20 (equal to run-19's). Sign-off's figures are in `runs/signoff.csv`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, weaker direction | at least 32.0 GB/s | 32.0 GB/s | bench `test=workload` |
| Lane pin to destriped beat | at most 10 core cycles | 8.15 cycles (worst release offset) | bench `test=latency` |
| Nak to first replayed beat | at most 8 core cycles | 6 cycles (nak at a flit boundary) | bench `test=latency` |
| Bench on the final netlist (deskew over the full range, both latency bounds, every reset) | every run passes | 24 of 24 items | sign-off gatesim |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 27 of 30, 20 of 20 | sign-off mutants |
| Line and branch coverage | 90% | 97.9% of lines, 97.5% of branches | sign-off coverage |
| Cells after synthesis | at most 150,000 (planned about 50,000) | 87,150 at `DESKEW_DEPTH` 6 | sign-off size |
| Die area | at most 67,670 um2 | 67,669.9 um2 (319.68 x 211.68 um) | sign-off goals |
| Scan chains | 16, balanced to within one flop | 1,088 or 1,089 flops each (17,422 in all), 41 lockup latches | scan shift simulation, floorplan check |
| Utilization over the L-shaped core | 52% +- 6 | 56.1% at placement, 57.2% routed (cells and macros) | `scripts/utilization.py` |
| Setup slack, extracted, SS | not negative | +15.8 ps (func); TT +139.8 ps, FF +201.6 ps | sign-off slack |
| Hold slack, extracted | not negative | +6.3 ps (FF), func and shift at SS, TT and FF | sign-off slack |
| Slew and capacitance | Liberty's and the SDC's limits | pass in both modes at SS, TT and FF; worst slew 310.8 ps at SS against 320 ps | sign-off electrical |
| Detailed routing violations | none | 0 after 7 iterations, and 0 after the post-route ECO (6 iterations) | flow, sign-off routing |
| DRC and LVS | no class of error beyond a stock block's | pass | sign-off drc, lvs |
| Static IR drop | at most 3% | VDD 2.14%, VSS 2.19% at 100.4 mW | sign-off ir |
| core_clk insertion and skew | 350 ps, 80 ps | 345.4 ps, 65.5 ps at SS; 257.5 ps, 74.8 ps at FF | clock tree report, extracted |
| cfg_clk insertion and skew | 350 ps, 80 ps | 319.8 ps, 21.6 ps at SS; 207.9 ps, 17.9 ps at FF | same |
| rx_clk insertion and skew | 350 ps, 80 ps | at most 182.4 ps and 14.2 ps at SS | same |
| tx_clk insertion | 350 ps | 202.8 ps at SS, 148.9 ps at FF | same |
| Clock pin slew | 60 ps at TT | 34.0 ps, both modes | sign-off clocks |
| Port registers' clock arrival | 5% of the period from the mean | passes | sign-off clocks |
| Gray bus launch to first stage | at most 600 ps | 64 of 64 buses pass, worst 215.3 ps at SS | Gray bus report, extracted |
| Gray bus arrival spread | at most 120 ps | 64 of 64 buses pass, worst 96.8 ps at SS, 37.1 ps at FF | same |
| SLVT share | at most 35% of cells | 8.73% of 96,782 cells | SLVT check |

## Sign-off of run-20

| Check | Verdict | Figure |
|---|---|---|
| design, bench, coverage, mutants, gatesim, goals | pass | bench 34 of 34, gatesim 24 of 24 |
| size, structure, equiv, rtl, crossings, placement, macros, grid, power, parasitics, corners | pass | 100.4 mW on the workload; rtl 7 of 7 |
| routing, drc, lvs, ir | pass | IR VDD 2.14%, VSS 2.19% |
| sdc, constrained, exceptions, clocks, slack | pass | setup +15.8 ps, hold +6.3 ps |
| electrical | pass | worst slew 310.8 ps at SS |
| lock, frozen, antenna, rebuilt, levels, faults, record | not applicable | lock is compared only beside the locked files; figures written to `runs/signoff.csv` |

The project's own checks in the same run all passed (exit 0): the scan
shift simulation through all 16 chains, the four-state simulation after
reset, the four-state scan flush, SLVT share, utilization, the Gray bus
and clock tree reports at SS and FF, the script memory port proof, and
each check's bad input.

Two steps closed the last misses in run-19. The post-route ECO
(`flow/eco_hold.tcl`) now gives a net that stays above 80% of its slew
limit after its driver is sized a repeater for its far loads, which
cleared run-18's slew net. The routing of the ECO's changed nets then
cost 18.7 ps of setup on one path (-8.5 ps), so `make final` ends with a
final ECO that swaps thresholds on the finished database without new
routing (+15.8 ps).

## Closed and open

Closed:

- Specification, interface, implementation, integration notes and the
  design review table in `doc/`.
- Python reference model with 40 tests, and Murphi models of the replay,
  ack/nak and credit protocol and of the nak-to-replay pipeline
  (`make model`; their findings are in the specification).
- RTL of every unit at full size, with `DESKEW_DEPTH` set to 6, frozen at
  the RTL of `4151aab` with the outline: a die of 319.68 x 211.68 um and
  an L-shaped core of 48,476 um2 (the implementation notes, section
  Outline). No RTL change since; synthesis now keeps every flip-flop so
  that the rtl check pairs each RTL register without a search.
- The self-checking bench: every run passes on the RTL and on both
  netlists, including deskew across the full range, both latency bounds,
  each reset alone and at its minimum length, lane shift and the far-side
  cases, and a status word broken on each lane alone.
- Constraints for modes `func` and `shift`, the clock-domain crossings and
  every timing exception, each with its reason. In shift mode the D
  inputs of the crossing registers are untimed; the scan shift simulation
  flushes every chain through them, and the integration notes list them
  for ATPG to mask.
- Scan: 16 chains of 1,088 or 1,089 flops with lockup latches, flushed by
  the scan shift simulation on the final netlist. A four-state flush from
  power-up (`make check-fourstate`) shows every scan_out bit known and
  shifting after as many cycles as the longest chain has flops (1,089),
  and unknown on 14 chains one cycle sooner (run-20, as run-19).
- Floorplan, power grid, placement, clock trees, routing, the post-route
  ECO and the final ECO, all as scripts in `flow/` that `make` runs from a
  clean checkout. Run-20, one `make signoff` from a clean clone, routed
  with no overflow and no router violation, and sign-off passes on it
  (`SIGNOFF PASS d2dx_port: 27 passed`).
- Setup and hold in both modes at every corner (run-20: +15.8 ps setup at
  SS after the final ECO's threshold swaps, +6.3 ps hold at FF).
- Slew and capacitance: every pin within its limit (run-20: worst slew
  310.8 ps at SS). The post-route ECO sized six drivers and gave four
  long nets a repeater (`runs/slew_repeater.rst`).
- Clock trees: every clock within 350 ps of insertion and 80 ps of skew at
  SS and FF on the extracted route (run-20, whose trees equal run-18's,
  `runs/tree_balance.rst`), and the clock pin slew at TT.
- Static IR drop: VDD 2.14%, VSS 2.19%.
- Gray bus report: all 64 buses at SS and FF on the final layout.
- Hand-off views: `make handoff` builds GDS, abstract LEF, netlist, SPEF,
  plain SDC and timing models for each mode at SS, TT and FF from the
  final database, and reads each back (`make check-handoff` shows each
  readback failing on a broken view). Each corner has a max model for
  setup and a min model for hold, with the block's derates in their setup
  and hold arcs; the readback fails where they are optimistic by more than
  5 ps against the block's own timing. The plain SDC has every budget as
  a number and no `source` line, and OpenSTA reads it without the sign-off
  tool and finds the same worst slack per path group and port group as the
  block's constraints, within 1 ps. On run-20's views the models are
  optimistic by at most 1.79 ps and pessimistic by at most 1.50 ps, and
  every plain SDC agrees with the block's constraints on every row.

Open and known limits:

- Three mutants survive (listed in `signoff/pending`) (27 of 30 caught, bar 26). The control draw is
  caught whole (20 of 20, bar 14) since the partner run breaks the status
  word on each lane alone, which catches the status word test of lane 12
  that survived run-16. The three survivors are equal at the ports. The room
  compare of lane 11 reads only the top bit of a 3-bit count, so its
  inverted bit 0 changes no value. The script bank 1 clock gate with its
  clock inverted would show only in two bank-1 accesses on consecutive
  cycles, which the script memory port never makes (`make
  prove-script-port`). The script fetch after a stop is equal up to the
  response latency of a script window access in the two cycles after the
  stop.
- With one lane shifted by the whole `DESKEW_DEPTH`, the link carries
  0.854 of full rate (see the specification, FIFO depth); the bench
  measures 0.900 at a full shift of lane 0 and of lane 11.
- The timing models take an ideal edge at each clock pin, since
  `write_timing_model` gives no arc a clock slew axis. Your tool adds its
  clock driver's delay into the pin's capacitance, but not the later
  arrival that a slow edge causes in the block's first clock stage
  (the integration notes give the figures).
- Hold repair after the tree and at global route stops at its buffer
  bound on scan_out ports, where it adds a buffer at each iteration
  without moving the endpoint (run-18 stopped there after 1,017 buffers
  after the tree and 516 at global route; run-19 shares those stages, and
  run-20 rebuilt them with the same counts).

## Hand-off

`make -j 6 handoff` writes the views to `build/handoff/` from the final
database and sign-off's extraction, and reads each one back with the
tool that will use it. The integration notes give each view's contents
and limits.

| View | Files | Readback |
|---|---|---|
| Layout | `d2dx_port.gds` | KLayout: one top cell, its extent against the LEF |
| Abstract | `d2dx_port.lef` | OpenROAD: size, pins, supply straps and the open notch against the block |
| Netlist | `d2dx_port.v` | OpenROAD: links against the cell and macro LEFs |
| Parasitics | `d2dx_port_SS.spef`, `_TT`, `_FF` | sign-off's extraction, copied |
| Timing models | `d2dx_port_MODE_CORNER_max.lib` (setup) and `_min.lib` (hold) | OpenSTA: every port's setup and hold slack and latest and earliest clock-to-output against the block's own timing; fails where optimistic by more than 5 ps |
| Constraints | `d2dx_port_MODE_CORNER.sdc`, plain SDC | OpenSTA without the sign-off tool: worst slack of every path group and port group and the unconstrained endpoints against the block's constraints, within 1 ps |

`make check-handoff` gives each readback a broken view (a GDS cut in
half, an abstract that covers the notch, a netlist with an unknown cell,
a max model cut in half, a min model with one arc 50 ps late, an SDC with
a `source` line), which it must reject. Both passed on run-20
(`runs/handoff_views.rst`).

## Using the repository

You need the tools of this machine: OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator 5,
Python 3.11 with pytest, KLayout's Python module in `$PYTHON_EXE`, and the
sign-off command `signoff`, which is the project's sign-off tool. `make
model` also needs Rumur, `make prove-script-port` needs SymbiYosys with
Z3, and `make floorplan-picture` installs matplotlib.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command that CI runs: pytest, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, the floorplan check and its two bad inputs, and `signoff run --early` |
| `make place` | Synthesis, floorplan, scan swap and stitch, and placement in `build/orfs` |
| `make final` | The flow to GDS: clock trees, routing with the post-route ECO, finishing, and the final ECO's threshold swaps |
| `make -j 6 handoff` | The hand-off views in `build/handoff` from the final database and sign-off's parasitics, each read back (about 20 minutes at six jobs) |
| `make check-handoff` | Each hand-off readback on a broken view, which it must reject |
| `make report-utilization` | Utilization over the L-shaped core at placement and on the final layout, and its bad input |
| `make floorplan-picture` | `runs/floorplan.png` and `runs/floorplan_small.png` from the tree stage's database |
| `make model` | The Murphi models and their broken copies, outside CI |
| `make prove-script-port` | The proof that the script memory port never makes two accesses on consecutive cycles, and its broken copy, which must fail |
| `make signoff` | The whole flow, a full sign-off run with `--record -j 5` (its figures into `runs/signoff.csv`), and the project's own checks (SLVT share, four-state simulation after reset and four-state scan flush, scan shift simulation, Gray bus and clock tree reports at SS and FF, utilization, the script memory port proof, and each check's bad input), failing at the end where any failed |

The design has one level, so flat timing across a hierarchy does not
apply to it. The constraints set no slew limit on clock paths, so there is
no own check of clock-tree slew beyond sign-off's electrical check.
