# Gwadar-D2DX

Gwadar-D2DX is one port of a die-to-die link exerciser: one side of a
256-byte flit adapter over an x16 module, with CRC per flit, go-back-N
replay with ack and nak in the flit header, credits for four protocol
queues, a script engine that injects faults at programmed flit numbers,
and capture of received beats. It is the flat block `d2dx_port`, written
in SystemVerilog and implemented on ASAP7 in OpenROAD-flow-scripts at a
1.0625 GHz core clock, with 16 fakeram macros.

![Run-13b's GDS, routing layers M1 to M7: the lane band in the south-west, the replay and script macros in the north-west, capture in the north-east](runs/layout_final.png)

The design is **not signed off**. Run-13 is the first layout whose
detailed route converged (0 router violations after 8 iterations), and
one whole `signoff run` with `--record` has judged it in both modes at SS,
TT and FF. Its post-route hold repair had dropped the router's patches,
so run-13b repeated its routing with that fixed: on run-13b sign-off's
routing, drc and lvs checks pass. Setup at SS still misses by 42 ps,
shift-mode hold misses remain, and slew, clock-pin slew, the rtl check and
the clock trees' insertion are open. Each open item stands in
`signoff/pending` and below.

## Targets and results

Layout, timing and sign-off figures come from run-13 and run-13b
(`runs/third_route.rst`): run-11's synthesis and floorplan, placement and global route with the
flow of `0c0c6a9`, and detailed routing to GDS with the flow files of
`65de6d1`, judged by `signoff run signoff/d2dx_port.toml -j 7 --record`
at `65de6d1` (figures in `runs/signoff.csv`). Run-13b is run-13 routed
again from its global route with the hook of `64cd02f`, judged by
`signoff run --only placement,routing,drc,lvs,slack,electrical,clocks,parasitics,corners`
at `1caac50`. The project's own reports
read sign-off's extracted parasitics of run-13 at the same commit. Bench,
coverage and mutant verdicts are from that run; the coverage and mutant
counts are run-9's, with the same RTL and draw. The tree trials cts-t1 to
cts-t3 are judged at the tree stage only (`runs/clock_insertion.rst`).
The flow on main goes beyond run-13's: it adds the cts-t3 trees, the
scan_clk and scan_mode trees (`runs/scan_clock.rst`), the macro grid
halo fix and the flow SDC's scan port budgets. Run-15 took all but the
scan_clk and scan_mode trees from synthesis to global route; no layout
of this flow has been routed yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, weaker direction | at least 32.0 GB/s | 32.0 GB/s | bench `test=workload` |
| Lane pin to destriped beat | at most 10 core cycles | 8.15 cycles (worst release offset) | bench `test=latency` |
| Nak to first replayed beat | at most 8 core cycles | 6 cycles (nak at a flit boundary) | bench `test=latency` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 27 of 30, 19 of 20 | sign-off mutants (run-9, same draw in run-13) |
| Line and branch coverage | 90% | 97.9% of lines, 97.5% of branches | sign-off coverage (run-9; passes in run-13) |
| Cells after synthesis | at most 150,000 (planned about 50,000) | 86,690 at `DESKEW_DEPTH` 6 | run-13 |
| Scan chains | 16 of at most 1,000 flops | 16 of 1,079 | run-13, scan shift simulation |
| Utilization over the L-shaped core | 52% | 14,297 um2 of cells and 13,343 um2 of macros, 57.0% of 48,476 um2 routed | run-13, sign-off placement |
| Setup slack, extracted | not negative | func SS -42.1 ps (35 endpoints) | run-13, sign-off slack |
| Hold slack, extracted | not negative | func: met at SS, TT and FF; shift: -24.0 ps SS, -22.3 ps TT, -48.0 ps FF (335 endpoints); scan_out[1] output hold -61.7 ps FF, -63.0 ps TT | run-13, sign-off slack |
| Slew and capacitance | Liberty's and the SDC's limits | 451 pins over slew at SS, worst 1.99 ns on the scan_mode inputs of the lane clock muxes | run-13, sign-off electrical |
| Detailed routing violations | none | 0 from the router and in sign-off's fresh check (run-13: 14,290 corner spacing markers, from the lost patches) | run-13b, sign-off routing |
| LVS | clean | passes (run-13: 20 M2 stubs missing from the GDS) | run-13b, sign-off lvs |
| DRC | no class of error beyond a stock block's | passes in the 141 of 704 windows that the deck ran on (run-13: V1.M2.EN.2 38,274 and five more rule items) | run-13b, sign-off drc |
| Static IR drop | at most 3% | VSS 2.95%, VDD 1.66% at 100.3 mW | run-13, sign-off ir |
| core_clk insertion and skew | 350 ps, 80 ps | 537.6 ps, 123.7 ps at SS; 80.4 ps skew at FF (cts-t3 tree: 347.8 ps, 75.7 ps at the tree stage, estimated wires) | run-13, extracted, clock tree report |
| cfg_clk insertion and skew | 350 ps, 80 ps | 491.1 ps, 63.3 ps at SS | same |
| rx_clk insertion and skew | 350 ps, 80 ps | 146.7 to 189.8 ps, at most 13.2 ps at SS | same |
| tx_clk insertion | 350 ps | 310.5 ps at SS | same |
| Clock pin slew | 60 ps at TT | 64.6 ps at u_cfg.prbs_seed[25] (6 pins) | run-13, sign-off clocks |
| Port registers' clock arrival | 5% of the period from the mean | passes | run-13, sign-off clocks |
| Gray bus launch to first stage | at most 600 ps | 64 of 64 buses pass at SS and FF | run-13, extracted, Gray bus report |
| Gray bus arrival spread | at most 120 ps | 64 of 64 buses pass at SS and FF | same |
| SLVT share | at most 35% of cells | 7.85% of 95,954 cells | run-13 final database, SLVT check |

## Sign-off of run-13

`signoff run signoff/d2dx_port.toml -j 7 --record` on run-13's final
database, at `65de6d1`, ended with `SIGNOFF FAIL d2dx_port (not signed
off): 18 passed; failed: gatesim, crossings, ir; open: rtl, routing, drc,
lvs, slack, clocks, electrical`. gatesim and ir failed only because their
pending rows still stood while every item passed; the rows are gone.
crossings found the top bits of lane 10's transmit FIFO pointers, which
synthesis merged with the binary pointers' top bits, unlisted; they are
listed since, and the check passes 13 of 13 on run-13 with the entry.

| Check | Verdict | Figure |
|---|---|---|
| lock, design, bench, coverage, mutants, goals | pass | bench 34 of 34 |
| size, structure, equiv, placement, macros, grid, power, parasitics, corners | pass | 100.3 mW on the workload |
| sdc, constrained, exceptions | pass | |
| gatesim | pass on every run; failed on its stale pending row | |
| ir | pass; failed on its stale pending row | VSS 2.95% |
| crossings | 11 of 12, then 13 of 13 with the new entry | |
| rtl | open | 882 of 17,306 registers and 8 macro inputs differ, all through registers that synthesis merged or renamed |
| routing | open; passes on run-13b | corner spacing on M2 to M6 and end-of-line keep-out, 17 of 21 rule items, from the lost router patches |
| drc | open; passes on run-13b | six rule items and the 20 missing wires |
| lvs | open; passes on run-13b | 20 wires missing from the GDS |
| slack, electrical, clocks | open | as in the table above |
| antenna, rebuilt, frozen, levels, faults, record | not applicable | 16 figures written to `runs/signoff.csv` |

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
  routing misses from the flow, and the mutant survivors call for tests.
  From here an RTL change needs a reason from a report, a review or a
  failing test. The outline is fixed with it: a die of 319.68 x 211.68
  um, and an L-shaped core from (2.16, 2.16) to (157.68, 2.16),
  (157.68, 108.00), (317.52, 108.00), (317.52, 209.52) and (2.16, 209.52)
  um, 48,476 um2, which the frozen RTL's 24,699 um2 of cells and macros
  fill to 50.9% after synthesis (run-7).
- The self-checking bench: every run passes under the sign-off tool on
  the RTL and both netlists, including deskew across the full range, each
  reset alone and at its minimum length, lane shift, the far-side cases
  and equal latency on every lane. Coverage is above 90%.
- Constraints for modes `func` and `shift`, and the clock-domain crossings
  listed for sign-off. In shift mode the tester holds the four resets high,
  and the D inputs of the crossing registers are untimed, since scan_en
  selects SI there and the scan flop's Liberty times D with arcs that have
  no condition on SE. That false path lies inside scan_clk; the scan shift
  simulation, which flushes every chain through those registers, is its
  testbench evidence. The transmit FIFO's tx_valid and lag registers, which
  the crossings check lists with tx_data, are now in that list too.
- Scan: flop swap after the floorplan and 16 chains stitched by location
  with lockup latches; the scan shift simulation flushes all 16 chains of
  run-13's netlist.
- Placement and routing: lanes legalized in place
  (`runs/lane_legalization.rst`), a keep-out over the top of the lane band
  during global placement, repair at global route, and a detailed route
  that converges in 8 iterations (run-13). Sign-off's routing, drc and lvs
  checks pass on run-13b, once the post-route hold repair stopped
  extracting after its route, which had dropped the router's patches
  (`64cd02f`).
- Static IR drop passes on run-13 (VSS 2.95%). The macro grids' halo also
  removed 38 VSS via stacks under the macro rows, which is fixed in the
  floorplan stage (`ff1958f`); with it the rebuilt grid has every stack
  (VSS 10,619 against VDD's 10,544 and none missing), not yet measured on a
  routed layout.
- Port registers' clock arrival (sign-off clocks) and the Gray bus report
  (all 64 buses at both corners) pass on run-13.
- Clock trees for core_clk, cfg_clk and tx_clk built by the flow's own
  hook, seven buffers from the core_clk mux to every register, with a
  buffer at every macro clock pin (`runs/clock_insertion.rst`); measured at
  the tree stage only.
- The project's own checks, each seen to fail on a bad input: the Gray bus
  report, the clock tree report, the SLVT share, the four-state simulation
  and the scan shift simulation (`make signoff` runs them after `signoff`).
- The hand-off views target, `make handoff` (run on run-9's database only).

Open:

- Setup at SS: -42.1 ps on 35 endpoints, from the transmit pipeline's
  beat_d to lane_write_word.
- Shift-mode hold. The flow repairs func only. The scan ports count from
  the mean scan_clk arrival in shift, so chain heads behind scan_in and the
  lane flops before scan_out miss; the flow's SDC now gives those ports a
  larger hold budget (`054c144`; a trial repair on run-13's route fixed the
  scan_in misses, but in run-15 the bounded repairs after the tree and at
  global route still stop on u_script.read_bank/SI, at -59.8 ps). The D inputs between cfg_clk and core_clk registers miss
  by up to 48 ps at FF, because scan_clk reaches the core_clk mux about
  55 ps after the cfg_clk mux. A stage that repaired shift hold on the
  routed design in a session of its own could not route its buffers there
  (1,757,914 router violations at 46 GB in its first pass) and was taken
  out again (`968ac7f`).
- Slew: scan_mode, constant in func, reaches the 19 clock muxes and the
  reset synchronizers' bypass nets unbuffered (1.99 ns at SS on run-13),
  and six clock pins of cfg_clk's tree reach 64.6 ps at TT against 60 ps.
  The tree hook now buffers scan_mode to the muxes and builds scan_clk as
  a tree balanced between the cfg_clk and core_clk muxes (scan-t1,
  `runs/scan_clock.rst`, tree stage only): 47 pins stay over the limit on
  the bypass nets, and the cfg_clk to core_clk shift hold misses are gone
  there.
- The rtl check: 882 registers whose names synthesis merged or changed
  (the top bits of Gray and binary pointers, bit 16 of the transmit FIFO
  entries, 162 registers without a partner) and the replay macros' ce_in
  and we_in.
- core_clk's insertion (537.6 ps) and skew (123.7 ps) and cfg_clk's
  insertion (491.1 ps) on run-13. The cts-t3 trees reach 347.8 ps and
  75.7 ps at the tree stage with estimated wires; run-13's tree extracted
  10 to 20 ps over such estimates, so core_clk is likely to land just over
  350 ps once routed.
- Utilization over the L-shaped core is 57.0% routed, above the 52% +- 6
  band's centre.
- Scan chains are 1,079 flops against 1,000 (`signoff/pending`): the
  netlist's 17,264 scan flops and the plan's 16 scan ports cannot meet the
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
- scan_out is judged by no check in scan mode: the bench is two-state and
  cannot see an unknown bit, and the four-state run counts scan_out's
  unknown bits without judging them.
- With one lane shifted by the whole `DESKEW_DEPTH`, the link carries
  0.854 of full rate (see the specification, FIFO depth); the bench
  measures 0.900 at a full shift of lane 0 and of lane 11.
- `make signoff` has not been run end to end from a clean checkout. Run-15
  took the current flow from synthesis through global route (`make cts`
  and the global route stage, overflow 0, setup +0.3 ps); run-13 and
  run-13b ran the later stages.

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
