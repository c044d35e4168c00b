# Gwadar-D2DX

Gwadar-D2DX is one port of a die-to-die link exerciser: one side of a
256-byte flit adapter over an x16 module, with CRC per flit, go-back-N
replay with ack and nak in the flit header, credits for four protocol
queues, a script engine that injects faults at programmed flit numbers,
and capture of received beats. It is the flat block `d2dx_port`, written
in SystemVerilog and implemented on ASAP7 in OpenROAD-flow-scripts at a
1.0625 GHz core clock, with 16 fakeram macros.

![Run-9's GDS, routing layers M1 to M7: the lane band in the south-west, the replay and script macros in the north-west, capture in the north-east](runs/layout_final.png)

The design is **not signed off**. Run-9 is the one pass from RTL to GDS so
far, and one whole `signoff run` with `--record` has judged it in both
modes at SS, TT and FF; its detailed routing stopped after two iterations,
so the checks that read the routed layout fail. Run-10 took run-9's
placement through the fixes of this round and detailed routing down to
857 violations, in one dense patch at the top of lanes 4 and 5, but was
stopped before its database was written. With that patch kept free at
global placement, run-12p routes globally without overflow; it has not
been routed in detail. Each miss stands in `signoff/pending` and below.

## Targets and results

Bench, coverage and mutant figures come from the whole sign-off run of
run-9 (bench of `24d59f3`, RTL of `4151aab`, frozen). Layout and sign-off
figures come from run-9, the flow of `4af87d5` from synthesis to GDS
(`runs/first_route.rst`), judged by `signoff run signoff/d2dx_port.toml -j 3
--record` with the constraints of `33669d1`, whose figures are in
`runs/signoff.csv`. The project's own reports read sign-off's extracted
parasitics of run-9 (session of `24d59f3`). Run-10's and run-11's figures
are the flow's own (`runs/second_route.rst`, `runs/README.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, weaker direction | at least 32.0 GB/s | 32.0 GB/s | bench `test=workload` |
| Lane pin to destriped beat | at most 10 core cycles | 8.15 cycles (worst release offset) | bench `test=latency` |
| Nak to first replayed beat | at most 8 core cycles | 6 cycles (nak at a flit boundary) | bench `test=latency` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 27 of 30, 19 of 20 | sign-off mutants |
| Line and branch coverage | 90% | 97.9% of lines, 97.5% of branches | sign-off coverage |
| Cells after synthesis | at most 150,000 (planned about 50,000) | 86,744 at `DESKEW_DEPTH` 6 (run-11's synthesis: 24,702 um2 against run-9's 24,699) | run-9 |
| Scan chains | 16 of at most 1,000 flops | 16 of 1,079 to 1,080 | run-9, floorplan check |
| Utilization over the L-shaped core | 52% | 54.6% after global placement; 56.4% routed (13,998 um2 of cells and 13,343 of macros) | run-9, floorplan check and sign-off placement |
| Setup slack after repair at global route | not negative | +1.2 ps (run-10), +0.2 ps (run-11), global-route parasitics at SS | flow logs |
| Setup slack, extracted | not negative | func: -859 ps SS (1,588 endpoints), -478 ps TT, -222 ps FF | run-9, sign-off slack |
| Hold slack, extracted | not negative | func: -34 ps SS, -52 ps FF (280 endpoints); shift: -81 ps SS (38 endpoints), -88 ps FF (442); scan_out[0] output hold -79 ps SS | run-9, sign-off slack |
| Slew and capacitance | Liberty's and the SDC's limits | 5,401 pins over slew, 90 over capacitance at SS | run-9, sign-off electrical |
| Global routing overflow | none | 0 (run-12p: run-11's synthesis, this round's flow); 51 (run-10); 103 (run-9) | flow logs |
| Detailed routing violations | none | 857 after 13 iterations, stopped (run-9: 49,268 sign-off markers after two); run-12p: 38,762 after the first (run-10: 47,047) | run-10 and run-12p, router logs |
| LVS | clean | 1,624 shorts | run-9, sign-off lvs |
| DRC | no class of error beyond a stock block's | 16 of 19 rule items fail (M4.S.2: 2,440 markers) | run-9, sign-off drc |
| Static IR drop | at most 3% | VSS 3.85%, VDD within the limit, at 102.8 mW | run-9, sign-off ir |
| core_clk insertion and skew | 350 ps, 80 ps | 561.5 ps, 118.1 ps at SS; 374.9 ps, 93.8 ps at FF | run-9, extracted, clock tree report |
| rx_clk insertion and skew | 350 ps, 80 ps | 153 to 263 ps, at most 19.2 ps at SS | same |
| tx_clk insertion | 350 ps | 334.8 ps at SS | same |
| cfg_clk insertion and skew | 350 ps, 80 ps | 513.3 ps, 60.9 ps at SS; 304.3 ps, 48.3 ps at FF | same |
| Gray bus launch to first stage | at most 600 ps | 426.3 ps SS, 159.9 ps FF (64 of 64 buses) | run-9, extracted, Gray bus report |
| Gray bus arrival spread | at most 120 ps | 283.8 ps SS (5 of 64 buses over), 88.5 ps FF | same |
| SLVT share | at most 35% of cells | 8.51% of 93,841 cells | run-9 final database, SLVT check |

## Sign-off of run-9

One whole run, `signoff run signoff/d2dx_port.toml -j 3 --record`, on
run-9's final database with the constraints of `33669d1`, ended with
`SIGNOFF OPEN d2dx_port (not signed off): 19 passed; open: gatesim, rtl,
routing, ir, drc, lvs, slack, clocks, electrical`. Every open check stands
in `signoff/pending` with its figure and cause.

| Check | Verdict | Figure |
|---|---|---|
| lock, design, bench, coverage, mutants, goals | pass | bench 34 of 34, mutants 27 of 30 and 19 of 20 |
| size, structure, equiv, crossings | pass | final netlist proved equal to the synthesized one; 12 of 12 crossings |
| rtl | open | 314 of 314 outputs proved equal to the RTL; 1,431 registers' next states and 8 macro inputs differ (cause found in synthesis, below) |
| gatesim | open | 23 of 24 runs pass; the final netlist's `config` run fails on `scan_out` |
| placement, macros, grid, power | pass | 102.8 mW on the workload |
| routing | open | 49,268 markers |
| ir | open | VSS 3.85% |
| antenna | not applicable | the kit has no antenna rules |
| lvs | open | 1,624 shorts |
| drc | open | 16 of 19 rule items in the sampled windows, mostly M4 to M6 spacing at the top of the lane band |
| corners, parasitics, sdc, constrained, exceptions | pass | |
| slack, electrical | open | as in the table above |
| clocks | open | core_clk port skew 63.3 ps against 47.1 ps at one scan port register |
| record | not applicable | 16 figures written to `runs/signoff.csv` by this run, not compared |
| rebuilt, frozen, levels, faults | not applicable | nothing listed |

An earlier whole run on the same database with the constraints of
`bafefbe` ended with `SIGNOFF FAIL`, only because the pending row for the
record still stood after the file was written; the shift-mode hold miss
was then -333 ps (536 endpoints) and the tx reset's removal -216 ps.

## Closed and open

Closed:

- Specification, interface, implementation, integration notes and the
  design review table in `doc/`.
- Python reference model with 40 tests, and Murphi models of the replay,
  ack/nak and credit protocol and of the nak-to-replay pipeline
  (`make model`; their findings are in the specification).
- RTL of every unit at full size, with `DESKEW_DEPTH` set to 6.
- RTL freeze, at the RTL of `4151aab`. No run since has called for an RTL
  change: the rtl check's register differences come from synthesis, the
  routing misses from the placement, and the mutant survivors call for
  tests. From here an RTL change needs a reason from a report, a review or
  a failing test. The outline is fixed with it: a die of 319.68 x 211.68
  um, and an L-shaped core from (2.16, 2.16) to (157.68, 2.16),
  (157.68, 108.00), (317.52, 108.00), (317.52, 209.52) and (2.16, 209.52)
  um, 48,476 um2, which the frozen RTL's 24,699 um2 of cells and macros
  fill to 50.9% after synthesis (run-7).
- The self-checking bench: 12 runs pass under the sign-off tool, including
  deskew across the full range, each reset alone and at its minimum
  length, lane shift, the far-side cases and equal latency on every lane.
  Coverage is above 90%.
- Constraints for modes `func` and `shift`, the clock-domain crossings
  listed for sign-off (12 of 12 items on run-9's final netlist, chains and
  lockup latches included), and the floorplan check. In shift mode the
  tester holds the four resets high, and the D inputs of the crossing
  registers are untimed, since scan_en selects SI there and the scan flop's
  Liberty times D with arcs that have no condition on SE. That false path
  lies inside scan_clk; the scan shift simulation, which flushes every chain
  through those registers, is its testbench evidence. With it, run-9's
  shift-mode hold misses fell from 536 endpoints (-333 ps) to 38 (-81 ps)
  and the removal misses on the reset synchronizers went.
- Scan: flop swap after the floorplan and 16 chains stitched by location
  with lockup latches; the scan shift simulation flushes all 16 chains of
  the stitched netlist.
- Clock trees for core_clk, cfg_clk and tx_clk built by the flow's own
  hook, seven buffers from the core_clk mux to every register, with a
  buffer at every macro clock pin (`runs/clock_trunk.rst`,
  `runs/clock_insertion.rst`).
- The project's own checks, each seen to fail on a bad input: the Gray bus
  report, the clock tree report, the SLVT share, the four-state simulation
  and the scan shift simulation (`make signoff` runs them after `signoff`).
- The hand-off views target, `make handoff`. On run-9's routed database it
  wrote every view in 10 minutes. The views carry run-9's misses and are
  not for integration yet.
- A first pass to GDS (run-9, `runs/first_route.rst`) and one whole
  sign-off run of it with `runs/signoff.csv` recorded.
- Lane legalization (`runs/lane_legalization.rst`). The legalizer packed
  lanes 3 to 10 and 15 into the corners of their regions, which put run-9's
  router markers at both ends of those lanes. The regions are now released
  before legalization, the lanes stay at about 60% of their area, and the
  legalized wire length fell from 1,019,281 to 835,452 um. Global placement
  keeps other logic off the band's top (run-12p: no global routing
  overflow).
- Repair at global route (run-10, `runs/second_route.rst`): slew repair and
  setup repair on the global route's parasitics, with hold repair bounded
  as after the tree. Global routing overflow fell to 51 tracks and the wire
  length by 21%.

Open:

- Detailed routing. Run-10's router reached 857 violations after 13
  iterations (run-9: 54,155 after two), and every marker of its report
  after iteration 10 lies at the top of lanes 4 and 5 (x 50 to 60 um, y 94
  to 120 um), below the west replay macros, where global placement puts
  the transmit builder's cells on the lanes' own and the tiles stand at 95%
  to 98% of their area. There the router worked on one core at up to 15
  minutes an iteration, so run-10 was stopped before its database was
  written. A blockage over the top 25 um of the band during global
  placement now keeps the builder out: in run-12p the patch's tiles fell
  from up to 101% to at most 67% (`scripts/zone_density.py --tiles`) and
  global routing ended with no overflow, but no detailed route has been
  made with it yet.
- Timing after routing, measured on run-9 only: setup -859 ps at SS and
  5,401 slew misses on its unfinished route. Run-10 met setup after repair
  at global route (+1.2 ps). Hold after the tree and at global route stops
  at the buffer bound on scan inputs that the repair cannot mend (the first
  flops of chains behind scan_in), so real misses remain (280 at FF in
  run-9, mostly the script macros' write data). `flow/eco_hold.tcl`, now
  run after detailed routing, repaired all 406 hold endpoints of run-9's
  routed database in a trial with 585 buffers; it has not yet run inside a
  complete flow. Shift-mode hold still misses on 38 scan paths at SS and
  on two scan_out ports, where the chain's last flop in a lane is clocked
  about 280 ps before the mean scan_clk arrival.
- The rtl check. Yosys recoded u_cfg.state one-hot, widened the memory
  u_rx_align.count and moved two address registers into memory read ports,
  so the check paired registers wrongly. Synthesis now keeps FSM encodings
  and maps memories first (`7176616`): the check on that synthesized
  netlist proves 17,415 of 17,468 next states and finds no difference in
  64 random runs for the other 53, and run-11 took it through global
  routing at +0.2 ps of setup. No layout has been built from it yet, so the
  row stays pending.
- The bench on netlists: the final netlist's `config` run expects
  `scan_out` at 0 in scan mode, which only the RTL gives.
- Static IR drop on VSS is 3.85% against 3% at 102.8 mW (run-9), at the
  top of the lane band (80.5, 114.5 um).
- core_clk's insertion (561.5 ps) and skew (118.1 ps) at SS against 350
  and 80 ps, and cfg_clk's insertion (513.3 ps), extracted (run-9).
- Gray bus arrival spread at SS: 5 of 64 buses over 120 ps (run-9), from
  the bits' data delays on the unfinished route.
- core_clk port skew: the first flop of chain 3 is clocked 63 ps after the
  mean of the core_clk port registers (47.1 ps allowed).
- Utilization over the L-shaped core is 56.4% routed, within the 52% +- 6
  band but above 52%.
- Scan chains are 1,079 to 1,080 flops against 1,000 (`signoff/pending`):
  the RTL's 17,277 scan flops and the plan's 16 scan ports cannot meet the
  limit.
- Three mutants survive (27 of 30 caught, bar 26), and one in the
  control draw (19 of 20, bar 14). Each has a test aimed at it that it
  still passes:
  - the script engine's fetch after a stop (`!finish` held at 1). The
    extra fetch reads an entry that is never used, so no port shows it. The
    bench's `config` run stops the engine at END, by `SCRIPT_ENABLE` and at
    a reserved action, with live entries behind each stop, and none fires;
  - script bank 1's clock gate with its clock inverted. It samples the same
    registered inputs half a cycle sooner, which would only show in two
    bank-1 accesses on consecutive cycles, and neither the engine nor the
    window makes those. It is a timing fault more than a logic one;
  - bit 0 of lane 11's room compare in its transmit FIFO (`free_next > 3`).
    The `shift` run now shifts lane 11 seven ways up to the whole range, at
    full rate and with the PHY clocks stopped, and the builder is never
    held at the point where that bit decides;
  - in control, the receive checker's status word test held at 0. The
    `partner` run now sends status beats without their tag, with one lane
    unlike the others and with a reserved bit set, and training holds in
    each case, through the other checks on the same beat.
- With one lane shifted by the whole `DESKEW_DEPTH`, the link carries
  0.854 of full rate (see the specification, FIFO depth); the bench
  measures 0.900 at a full shift of lane 0 and of lane 11.
- `make signoff` has not been run end to end from a clean checkout; its
  stages have each run (run-9, and this round's runs from legalization
  and from synthesis).

## Using the repository

You need the tools of this machine: OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator 5,
Python 3.11 with pytest, and the sign-off command `signoff`, which is the
project's sign-off tool. `make model` also needs Rumur.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command that CI runs: pytest, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, the floorplan check and its two bad inputs, and `signoff run --early` |
| `make place` | Synthesis, floorplan, scan swap and stitch, and placement in `build/orfs` |
| `make final` | The flow to GDS: clock trees, routing and finishing |
| `make handoff` | The hand-off views in `build/handoff`, from the final database |
| `make model` | The Murphi models and their broken copies, outside CI |
| `make signoff` | The whole flow, a full sign-off run, and the project's own checks (SLVT share, four-state simulation, scan shift simulation, Gray bus and clock tree reports at SS and FF, and each check's bad input), failing at the end where any failed |

The design has one level, so flat timing across a hierarchy does not
apply to it. The constraints set no slew limit on clock paths, so there is
no own check of clock-tree slew beyond sign-off's electrical check.
