# Gwadar-D2DX

Gwadar-D2DX is one port of a die-to-die link exerciser: one side of a
256-byte flit adapter over an x16 module, with CRC per flit, go-back-N
replay with ack and nak in the flit header, credits for four protocol
queues, a script engine that injects faults at programmed flit numbers,
and capture of received beats. It is the flat block `d2dx_port`, written
in SystemVerilog and implemented on ASAP7 in OpenROAD-flow-scripts at a
1.0625 GHz core clock, with 16 fakeram macros.

![Run-16 after the clock tree: lane regions along the south edge and up the notch's west side, replay and script macros in the north-west, capture in the north-east, hub logic between them](runs/floorplan_small.png)

The design is **not signed off**. Run-16 is `make signoff` from a clean
clone of main: the flow routed it to GDS with no router violation and
`signoff run signoff/d2dx_port.toml --record -j 5` ended with `SIGNOFF
OPEN d2dx_port (not signed off): 23 passed; open: rtl, slack, clocks,
electrical`. Every open item stands in `signoff/pending` with its figure
and cause. The record is `runs/clean_run.rst`; `runs/floorplan.png` is
the full floorplan picture with its legend and `runs/layout_final.png`
the routed GDS. No commit is named release 1.0 yet: run-16's stages ran
at three commits of main as it moved (their flow files are those of
`04121f1`), so no single commit has had one `make signoff` from a clean
checkout. The hand-off views are built from run-16's database. Main's
`constraints/flow.sdc` has since changed the flow's scan_in budgets
(trial cts-s1 in `runs/clean_run.rst`, tree stage only), which is the fix
proposed for the chain heads' setup misses; it has not been routed.

## Targets and results

Figures come from run-16 unless a row says otherwise. Its stages ran
with the flow files of `04121f1` (synthesis to placement at `ad63fc0`
and the tree stage at `bae7bc0`, whose flow files differ from
`04121f1`'s only in settings that those stages do not read). Sign-off,
the project's own reports and the utilization report ran at `b9827b2`,
the scan shift simulation again at `8d87fba` after its cross-check was
fixed. Sign-off's figures are in `runs/signoff.csv`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, weaker direction | at least 32.0 GB/s | 32.0 GB/s | bench `test=workload` |
| Lane pin to destriped beat | at most 10 core cycles | 8.15 cycles (worst release offset) | bench `test=latency` |
| Nak to first replayed beat | at most 8 core cycles | 6 cycles (nak at a flit boundary) | bench `test=latency` |
| Bench on the final netlist (deskew over the full range, both latency bounds, every reset) | every run passes | 24 of 24 items | sign-off gatesim |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 27 of 30, 20 of 20 | sign-off mutants |
| Line and branch coverage | 90% | passes | sign-off coverage |
| Cells after synthesis | at most 150,000 (planned about 50,000) | 86,690 at `DESKEW_DEPTH` 6 | sign-off size |
| Die area | at most 67,670 um2 | 67,669.9 um2 (319.68 x 211.68 um) | sign-off goals |
| Scan chains | 16, balanced to within one flop | 16 of 1,079 flops | scan shift simulation, floorplan check |
| Utilization over the L-shaped core | 52% +- 6 | 55.7% at placement, 56.8% routed (cells and macros) | `scripts/utilization.py` |
| Setup slack, extracted, SS | not negative | -136.8 ps on 12 endpoints: nine chain heads behind scan_in (see below), and -2.4 ps on one datapath | sign-off slack |
| Hold slack, extracted | not negative | func met at SS, TT and FF; shift met at SS and TT, -4.3 ps on 7 AXI inputs at FF | sign-off slack |
| Slew and capacitance | Liberty's and the SDC's limits | 201 pins over the slew limit at SS (worst 376 ps against 320); TT, FF and capacitance pass | sign-off electrical |
| Detailed routing violations | none | 0 after 7 iterations, and 0 after the post-route ECO | flow, sign-off routing |
| DRC and LVS | no class of error beyond a stock block's | pass | sign-off drc, lvs |
| Static IR drop | at most 3% | VDD 2.01%, VSS 1.87% at 99.6 mW | sign-off ir |
| core_clk insertion and skew | 350 ps, 80 ps | 343.8 ps, 72.5 ps at SS; 251.8 ps, 72.4 ps at FF | clock tree report, extracted |
| cfg_clk insertion and skew | 350 ps, 80 ps | 329.4 ps, 17.4 ps at SS; 216.1 ps, 14.5 ps at FF | same |
| rx_clk insertion and skew | 350 ps, 80 ps | at most 188.3 ps and 14.3 ps at SS | same |
| tx_clk insertion | 350 ps | 210.9 ps at SS, 154.1 ps at FF | same |
| Clock pin slew | 60 ps at TT | 71.7 ps at u_tx_path.u_pipeline.beat_b[131]/CLK (16 of 17,346 pins) | sign-off clocks |
| Port registers' clock arrival | 5% of the period from the mean | passes | sign-off clocks |
| Gray bus launch to first stage | at most 600 ps | 64 of 64 buses pass, worst 220.9 ps at SS | Gray bus report, extracted |
| Gray bus arrival spread | at most 120 ps | 64 of 64 buses pass, worst 95.9 ps at SS, 51.0 ps at FF | same |
| SLVT share | at most 35% of cells | 8.45% of 95,037 cells | SLVT check |

## Sign-off of run-16

| Check | Verdict | Figure |
|---|---|---|
| design, bench, coverage, mutants, gatesim, goals | pass | bench 34 of 34, gatesim 24 of 24 |
| size, structure, equiv, crossings, placement, macros, grid, power, parasitics, corners | pass | 99.6 mW on the workload; crossings 13 of 13 |
| routing, drc, lvs, ir | pass | IR VDD 2.01%, VSS 1.87% |
| sdc, constrained, exceptions | pass | |
| slack | open | setup func SS -136.8 ps, hold shift FF -4.3 ps |
| electrical | open | 201 pins over the slew limit at SS |
| clocks | open | clock pin slew at TT 71.7 ps |
| rtl | open, listed as a fault of the tool | passes alone on the same layout |
| lock, frozen, antenna, rebuilt, levels, faults, record | not applicable | lock is compared only beside the locked files; 16 figures written to `runs/signoff.csv` |

The project's own checks in the same `make signoff` passed: Gray bus
report and clock tree report at SS and FF, SLVT share, four-state
simulation, utilization, and each check's bad input. The scan shift
simulation shifted all 16 chains without a mismatch but failed its
cross-check, because the post-route sizing had made 16 chain flops
SDFHx2 where the chain file names SDFHx1. The cross-check now compares
the kind of cell (`8d87fba`); run again on run-16, it passes.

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
  Outline). No run since has called for an RTL change.
- The self-checking bench: every run passes on the RTL and on both
  netlists, including deskew across the full range, both latency bounds,
  each reset alone and at its minimum length, lane shift and the far-side
  cases.
- Constraints for modes `func` and `shift`, the clock-domain crossings and
  every timing exception, each with its reason. In shift mode the D
  inputs of the crossing registers are untimed; the scan shift simulation
  flushes every chain through them, and the integration notes list them
  for ATPG to mask.
- Scan: 16 chains of 1,079 flops with lockup latches, flushed by the scan
  shift simulation on the final netlist.
- Floorplan, power grid, placement, clock trees, routing and the
  post-route ECO, all as scripts in `flow/` that `make` runs from a clean
  checkout. Run-16 routed with no overflow and no router violation, and
  sign-off's routing, drc, lvs, ir and crossings checks pass on it.
- Clock trees: the hook builds core_clk, cfg_clk and tx_clk, and every
  clock meets its insertion and skew limits at SS and FF on the routed,
  extracted tree (core_clk 343.8 ps and 72.5 ps at SS).
- Static IR drop: VDD 2.01%, VSS 1.87% with the macro grid's halo fix.
- Gray bus report: all 64 buses at SS and FF on the final layout.
- Hand-off views: `make handoff` builds GDS, abstract LEF, netlist, SPEF,
  the SDC of each mode and timing models at SS, TT and FF for both modes
  from the final database, and reads each back (`make check-handoff`
  shows each readback failing on a broken view). Run on run-16.

Open (each in `signoff/pending`):

- Setup at SS, -136.8 ps, on nine chain heads behind scan_in. The flow's
  constraints give scan_in 100 ps more hold than func, so that the flow's
  repair, which sees one mode, also covers shift. Hold repair put HB
  delay cells there at FF, and at SS those exceed func's 470 ps scan_in
  budget, which the flow leaves free. Main's flow now keeps that budget
  and adds 50 ps of hold instead, which met both at the tree stage
  (cts-s1), not yet routed. One datapath misses by 2.4 ps
  (`u_tx_path.u_pipeline.beat_d[65]` to `lane_write_word[3]`). Repairing
  both modes in one session failed, because sign-off's `sdc.tcl` refuses
  the second mode's input delays.
- Shift hold at FF, -4.3 ps on 7 AXI inputs into `u_cfg`.
- Slew: 201 pins over the 320 ps limit at SS (worst 376 ps), on data nets
  whose routes came out longer than their global routes. A slew repair in
  the post-route ECO stopped on RSZ-0074 in a trial.
- Clock pin slew at TT: 71.7 ps against 60 ps on 16 pins, the worst below
  the core_clk leaf `core_clk_tree_3_1_0_7` (a BUFx12f driving 23 clock
  pins).
- The rtl check fails in the whole run only: its register search stops
  after a fixed 30 minutes of wall-clock time beside the other checks.
  Alone it passes on run-13 and on every stage of run-16
  (`runs/rtl_check.rst`). Keeping every flip-flop through synthesis would
  remove the search; it is not in run-16.
- Three mutants survive (27 of 30 caught, bar 26). The control draw is
  caught whole (20 of 20, bar 14) since the partner run breaks the status
  word on each lane alone, which catches the status word test of lane 12
  that survived run-16. The three survivors are equal at the ports. The room
  compare of lane 11 reads only the top bit of a 3-bit count, so its
  inverted bit 0 changes no value. The script bank 1 clock gate with its
  clock inverted would show only in two bank-1 accesses on consecutive
  cycles, which the script memory port never makes. The script fetch after
  a stop is equal up to the response latency of a script window access in
  the two cycles after the stop.
- scan_out is judged by no check in scan mode: the bench is two-state and
  the four-state run counts scan_out's unknown bits without judging them.
- With one lane shifted by the whole `DESKEW_DEPTH`, the link carries
  0.854 of full rate (see the specification, FIFO depth); the bench
  measures 0.900 at a full shift of lane 0 and of lane 11.
- The timing models' input setup and hold and their earliest
  clock-to-output are optimistic, as `write_timing_model` writes them
  (the integration notes give the figures); check port hold in flat
  timing.
- Hold repair after the tree and at global route stops at its buffer
  bound on scan_out ports, where it adds a buffer at each iteration
  without moving the endpoint (about 300 of 507 buffers at global route
  in run-16).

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
| `make final` | The flow to GDS: clock trees, routing and finishing |
| `make handoff` | The hand-off views in `build/handoff` from the final database and sign-off's parasitics, each read back |
| `make check-handoff` | Each hand-off readback on a broken view, which it must reject |
| `make report-utilization` | Utilization over the L-shaped core at placement and on the final layout, and its bad input |
| `make floorplan-picture` | `runs/floorplan.png` and `runs/floorplan_small.png` from the tree stage's database |
| `make model` | The Murphi models and their broken copies, outside CI |
| `make prove-script-port` | The proof that the script memory port never makes two accesses on consecutive cycles, and its broken copy, which must fail |
| `make signoff` | The whole flow, a full sign-off run with `--record -j 5` (its figures into `runs/signoff.csv`), and the project's own checks (SLVT share, four-state simulation, scan shift simulation, Gray bus and clock tree reports at SS and FF, utilization, the script memory port proof, and each check's bad input), failing at the end where any failed |

The design has one level, so flat timing across a hierarchy does not
apply to it. The constraints set no slew limit on clock paths, so there is
no own check of clock-tree slew beyond sign-off's electrical check.
