# Gwadar-D2DX

Gwadar-D2DX is one port of a die-to-die link exerciser: one side of a
256-byte flit adapter over an x16 module, with CRC per flit, go-back-N
replay with ack and nak in the flit header, credits for four protocol
queues, a script engine that injects faults at programmed flit numbers,
and capture of received beats. It is the flat block `d2dx_port`, written
in SystemVerilog and implemented on ASAP7 in OpenROAD-flow-scripts at a
1.0625 GHz core clock, with 16 fakeram macros.

![The tree-stage database that run-18 and run-19 share: lane regions along the south edge and up the notch's west side, replay and script macros in the north-west, capture in the north-east, hub logic between them](runs/floorplan_small.png)

The signed-off release is still 1.2. Run-22 is one `make signoff` in a
clean clone with `build/` linked to an empty folder: the stages through
global route ran at `c1ca195`, its route stage stopped in the post-route
ECO on a name lookup, and the clone was brought to `e60ec40` (which
changes only `flow/eco_hold.tcl`) and `make signoff` run again, which redid
the route stage from the global route's database and every stage after
it. Its sign-off (`SIGNOFF_JOBS=12`) had not ended when this commit was
written, so run-22 is **not signed off** here and release 1.3 is not named;
the sign-off checks that had ended are in the table below, and the rest
are listed as not read. Run-22's record is `runs/hold_repair.rst`.

Run-23 is a second `make signoff` of the same flow (`bc7121b`) in a clean
clone with `build/` linked to an empty folder, with `SIGNOFF_JOBS=5`. Its
layout stages ended, and the Gray bus rows below come from its final
layout. Its sign-off had not ended when this commit was written. It had
passed placement, size, structure, grid, design, crossings, lvs, bench (34 of 34), parasitics, electrical (13 of 13), slack (39 of 39), corners and coverage, with its figures not yet read.

Run-22 carries three fixes of run-21's misses. The clock nets that drive no
register are routed on M6 and M7, which brought core_clk's latest sink from
380.7 to 332.7 ps at SS and its skew from 96.9 to 56.8 ps (61.2 ps at FF),
both inside run-20's. Each signal layer that runs along a notch edge is
obstructed one pitch further in, so no via lands on the track beside the
notch, and the notch pins routed clean. The post-route ECO extracts in a
session of its own and repairs hold a second time on the extraction of its
own route. Against run-20, run-22 has 1,159 hold buffers in place of 1,644
and 96,245 cells in place of 96,782; the final ECO swapped 3,044 cells to
another threshold and ended at +18.6 ps of setup at SS on the flow's
extraction.

Release 1.2 is commit `e55c9b6`: the block of run-20 (signed off, `SIGNOFF
PASS d2dx_port: 27 passed`, `make signoff` of `c4da9fa`, final database
byte-identical to run-19's), with hand-off views that are right for hold
and plain SDC, built by `make handoff` at `c570b41` from run-20's final
database (`runs/handoff_views.rst`). Release 1.1 (commit `2e87796`)
carries run-19's signed-off figures with the earlier views. Release 1.0
(commit `00da358`) carries run-17's figures and was not signed off.
`runs/floorplan.png` is the full floorplan picture with its legend and
`runs/layout_final.png` run-19's routed GDS.

## Targets and results

Figures come from run-23 (`make signoff` of `bc7121b`, the flow of run-22,
in a clean clone; report scripts at `10640de`) where a row names run-23,
from run-22 (`e60ec40`, sign-off not ended) where a row names run-22, else
from run-21 (`fa0ba21`, not signed off). Sign-off's figures
of run-21 are in `runs/signoff.csv`; release 1.2's are in its commit. Rows
marked **miss** stand in `signoff/pending`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, weaker direction | at least 32.0 GB/s | 32.0 GB/s | bench `test=workload` |
| Lane pin to destriped beat | at most 10 core cycles | 8.15 cycles (worst release offset) | bench `test=latency` |
| Nak to first replayed beat | at most 8 core cycles | 6 cycles (nak at a flit boundary) | bench `test=latency` |
| Bench on the final netlist (deskew over the full range, both latency bounds, every reset) | every run passes | run-22: 24 of 24 items | sign-off gatesim |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 27 of 30, 20 of 20 | sign-off mutants |
| Line and branch coverage | 90% | 97.9% of lines, 97.5% of branches | sign-off coverage |
| Cells after synthesis | at most 150,000 (planned about 50,000) | 87,150 at `DESKEW_DEPTH` 6 | sign-off size |
| Die area | at most 67,670 um2 | 67,669.9 um2 (319.68 x 211.68 um) | sign-off goals |
| Scan chains | 16, balanced to within one flop | 1,088 or 1,089 flops each (17,422 in all), 41 lockup latches, a tail latch on each chain | scan shift simulation, floorplan check |
| Utilization over the L-shaped core | 52% +- 6 | 57.2% routed (cells and macros) | `scripts/utilization.py` |
| Setup slack, extracted, SS | not negative | run-22: +18.6 ps (func); TT +157.3 ps, FF +215.0 ps | sign-off slack (smallest slack in its reports) |
| Hold slack, extracted | not negative | run-22: +8.1 ps at FF in func and shift, +16.3 ps at TT, +16.7 ps at SS (run-21: -8.0 ps at FF, a miss) | sign-off slack (smallest slack in its reports) |
| Slew and capacitance | Liberty's and the SDC's limits | run-22: pass, 13 of 13 items (run-21: 11 pins over the slew limit, a miss) | sign-off electrical |
| Detailed routing violations | none | run-22: 0 in the router after its 8th iteration and after each post-route ECO round; sign-off routing passes, 5 of 5 (run-21: one marker, a miss) | flow; sign-off routing |
| DRC and LVS | no class of error beyond a stock block's | pass | sign-off drc, lvs |
| Static IR drop | at most 3% | run-22: VDD 2.17%, VSS 2.05% | sign-off ir |
| core_clk insertion and skew | 350 ps, 80 ps | run-22: 332.7 ps, 56.8 ps at SS; 237.6 ps, 61.2 ps at FF (run-21: 380.7 ps, 96.9 ps at SS) | clock tree report on sign-off's extraction |
| cfg_clk insertion and skew | 350 ps, 80 ps | run-22: 319.7 ps, 16.5 ps at SS; 203.8 ps, 13.1 ps at FF | same |
| rx_clk insertion and skew | 350 ps, 80 ps | run-22: at most 170.4 ps and 8.0 ps at SS | same |
| tx_clk insertion | 350 ps | run-22: 179.6 ps at SS, 124.5 ps at FF | same |
| Clock pin slew | 60 ps at TT | 34.2 ps, both modes | sign-off clocks |
| Port registers' clock arrival | 5% of the period from the mean | passes | sign-off clocks |
| Gray bus launch to first stage | at most 600 ps | run-23: 64 of 64 buses pass, worst 213.2 ps at SS, 96.2 ps at FF | Gray bus report on sign-off's extraction of the final layout |
| Gray bus arrival spread | at most 120 ps | run-23: 64 of 64 buses pass, worst 98.2 ps at SS, 50.1 ps at FF (late against early arrivals, shared clock path credited) | same |
| SLVT share | at most 35% of cells | 6.32% of 96,452 cells | SLVT check |
| Hold repair after the tree, at global route and after routing | ends below its buffer bound | run-22: 899, 232, 27 and 1 buffers logged, none at its bound; the two post-route rounds left one scan input at +4.8 and +5.1 ps on their estimates, under their 8 ps margin (RSZ-0064) (run-20: 1,017 and 516 at the bound) | flow logs |
| Hold buffers in the final netlist | below run-19's 1,644 (1,533 logged by its bounded stages) | run-22: 1,159 (all logged) | final netlist |
| Cells after the final ECO | below run-19's 96,782 | run-22: 96,245 in the final netlist | final netlist |
| Standard-cell area | below run-19's 14,385 um2 | 14,361.8 um2 | sign-off |
| Power at TT on the workload | below run-19's 100.4 mW | 100.15 mW (leakage 1.19 mW against 1.36) | sign-off power |

## Sign-off of run-22 (not ended)

`make signoff SIGNOFF_JOBS=12` in run-22's clone. These verdicts are those
that the sign-off command had printed when this commit was written; the
run was stopped with the session, so it gave no overall verdict and wrote
no `runs/signoff.csv` (which still holds run-21's figures).

| Check | Verdict | Figure |
|---|---|---|
| size, placement, structure, design, grid | pass | |
| bench, coverage | pass | bench 34 of 34 |
| crossings, lvs | pass | |
| electrical | pass | 13 of 13 items (run-21 failed on slew) |
| parasitics, corners | pass | |
| power, macros | pass | power 21 of 21 items (its figure not read) |
| gatesim | pass | 24 of 24 |
| ir | pass | VDD 2.17%, VSS 2.05% (sign-off's IR logs) |
| slack | pass | 39 of 39 items; smallest slack in sign-off's reports: setup +18.6 ps at SS (func), hold +8.1 ps at FF (func and shift), +16.3 ps at TT, +16.7 ps at SS |
| lock, frozen, antenna, rebuilt | not applicable | lock is compared only beside the locked files |
| routing | pass | 5 of 5 items (run-21 failed on one marker) |
| equiv | pass | 6 of 6 |
| mutants, goals, rtl, drc, sdc, constrained, exceptions, clocks, levels, faults, record | not read | not ended when this commit was written |

The project's own clock tree report, run on sign-off's extraction in the
same clone (`make clock-tree-slow clock-tree-fast`), passed 19 of 19 clocks
at SS and at FF. The other own checks had not run.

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
- A second bench, `tests/bench/d2dx_core_reset_tb.sv`, loops the port's
  lanes back and puts a core reset in each of the nine core_clk cycles
  that follow a received flit's last beat, found from a capture's time
  stamps. After each reset it reads CRC_ERROR_COUNT as 0 and the CRC_ERROR
  event as clear, and the link must come up again. One of the nine resets
  lands in the cycle after the flit's CRC result, where the retry
  controller holds it. The bench places the resets by whole flit pairs,
  which are exactly 17 core_clk cycles at its clock periods. The locked
  bench cannot take a new run, so this one stands in the sign-off
  configuration as an extra bench: the coverage and mutants checks run it
  (both in CI) and fail when it fails, but the bench check, gate-level
  simulation and a release do not run it. It passes on the RTL, and on a
  copy whose retry controller keeps its held result through reset it fails
  at the reset two cycles after the last beat, with CRC_ERROR_COUNT 1
  (sign-off's coverage and mutants checks, run on that copy with this
  bench).
- Constraints for modes `func` and `shift`, the clock-domain crossings and
  every timing exception, each with its reason. In shift mode the D
  inputs of the crossing registers are untimed; the scan shift simulation
  flushes every chain through them, and the integration notes list them
  for ATPG to mask.
- Scan: 16 chains of 1,088 or 1,089 flops with lockup latches and a latch
  at each tail, flushed by the scan shift simulation on the final netlist.
  A four-state flush from power-up (`make check-fourstate`) shows every
  scan_out bit known and shifting after 1,090 cycles, and unknown one cycle
  sooner (run-21). The bench reads scan_out as scan_clk falls, when the
  tail latch has just opened, so it sees one cycle more than the longest
  chain's 1,089 flops.
- Hold repair ends on its own below its buffer bound after the tree, at
  global route and after routing (run-21: 871, 385 and 27 buffers), with
  margins of 10 ps before routing and 8 ps after, set from the measured
  difference between the flow's estimates and the extraction
  (`runs/hold_repair.rst`). The scan_out ports hold in shift by the tail
  latch, so the flow no longer gives them a larger hold budget.
- Floorplan, power grid, placement, clock trees, routing, the post-route
  ECO and the final ECO, all as scripts in `flow/` that `make` runs from a
  clean checkout. Release 1.2's run-20, one `make signoff` from a clean
  clone, routed with no overflow and no router violation, and sign-off
  passed on it (`SIGNOFF PASS d2dx_port: 27 passed`), with +15.8 ps of
  setup at SS, +6.3 ps of hold at FF, a worst slew of 310.8 ps at SS, every
  clock tree within its limits at SS and FF, and IR drop of 2.14% and
  2.19%.
- Static IR drop (run-21: VDD 2.18%, VSS 1.98%).
- The Gray bus report grades each bus by the late arrival of one bit
  against the early arrival of another, each pair of bits and each bit with
  itself, with the late minus early reading on their shared launch and
  capture clock paths credited back. On run-23's final layout every bus
  passes at SS and FF, worst 98.2 ps at SS (`runs/gray_bus_ocv.rst`).
- Threshold recovery in the final ECO (run-21: 3,093 swaps, leakage 1.36
  to 1.19 mW at TT, SLVT share 8.73% to 6.32%, setup at SS +19.4 ps).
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

- Run-22's sign-off had not ended when this commit was written, so no
  make signoff of the rework has given SIGNOFF PASS and release 1.3 is not
  named. The checks read so far passed, among them slack (hold +8.1 ps at
  FF), electrical and routing, the three that run-21 failed.
  `signoff/pending` keeps each of run-21's misses with its fix and what
  run-22 showed, and a row for the unfinished sign-off.
- The receive lanes must share one frequency, as forwarded copies of one
  far-side clock do (the specification, Clocks and modes), because the
  elastic buffers have no rate compensation and are read in lockstep. The
  requirements call the rx clocks asynchronous to each other, and the port
  meets that in phase only.
- The global router does not hold every clock net that drives no register
  to the clock layer range: right after its first call in trial grt0,
  `core_clk_tree/Y` still had 51 um of M4. The layers of a few long clock
  nets therefore stay a draw between runs (t22 put script bank 1's macro
  last at 355.2 ps on the global route's estimate, t23 and run-22 stayed
  under 342).
- The post-route ECO's hold repair could not lift the scan input
  `u_tx_path.u_pipeline.beat_b[253]/SI` to its 8 ps margin in either round
  (RSZ-0064, +4.8 and +5.1 ps on its estimates); sign-off read hold at FF
  of +8.1 ps.
- Standalone trials of the post-route ECO on a routed database (eco2) do
  not behave like the flow's: a pin lost its access point (DRT-1231) and
  the route kept 18 markers around the new buffer's net, where the flow's
  rounds in run-22 routed clean. The ECO retries a route stopped by
  DRT-1231, which only the standalone trial has needed.
- Sizing recovery at global route saved 0.75% of area in a trial, but it
  added 40 setup violators that nothing after it repairs, so the flow
  recovers only by threshold swaps on the routed database.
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
- The retry controller's held CRC result (`held_done`) is also cleared by
  the sequence reset that a TRAIN status beat with the far side's `fresh`
  flag makes, and a fault in that clear cannot show at any port: a status
  beat always follows its block's marker beat, so no flit completes in the
  cycle before the sequence reset and `held_done` is already 0 then. The
  same register's clear by a core reset shows, and the second bench checks
  it (see Closed).
- With one lane shifted by the whole `DESKEW_DEPTH`, the link carries
  0.854 of full rate (see the specification, FIFO depth); the bench
  measures 0.900 at a full shift of lane 0 and of lane 11.
- The timing models take an ideal edge at each clock pin, since
  `write_timing_model` gives no arc a clock slew axis. Your tool adds its
  clock driver's delay into the pin's capacitance, but not the later
  arrival that a slow edge causes in the block's first clock stage
  (the integration notes give the figures).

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
(`runs/handoff_views.rst`). No views were built from run-21 or run-22, which are not
signed off.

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
