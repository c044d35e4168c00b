Third route
===========

Run-13 is run-12p carried to GDS: run-11's synthesis (flow ``7176616``,
memories mapped first, no FSM recoding), run-11's floorplan and pin
placement, and from global placement on the flow of ``0c0c6a9`` with the
keep-out over the top of the lane band. Its global route (overflow 0,
setup 0.0 ps after the repair at global route) is in
``second_route.rst``. Detailed routing, the hold repair hook, fill, the
final report and the GDS ran with the flow files of ``65de6d1``, which
differ from ``0c0c6a9`` in those stages only by documentation. Its power
grid is the one before ``ff1958f``.

Detailed route
--------------

Detailed routing ran at 12 threads and converged in 8 of its 30
iterations, in 55 minutes, at a peak of 40.4 GB:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Violations
     - 38,762
     - 6,090
     - 4,642
     - 193
     - 12
     - 3
     - 3
     - 0

Run-10, from run-9's placement without the keep-out, was still at 857
violations after 13 iterations, all in one patch at the top of lanes 4
and 5. The keep-out removed that patch.

The hold repair hook (``flow/eco_hold.tcl``) then extracted the route,
found 60 hold endpoints at FF (worst -10.9 ps, total -133.8 ps), added 63
buffers and routed their 125 nets again. The router's first pass after
the repair reported 1,223 violations over the whole die, then 77, 47 and
0. The stage took 95 minutes in all. The flow's own timer, on a fresh
extraction of the result, read hold +5.1 ps and setup -42.1 ps.

Fill, the final report and the GDS took 7 minutes.

Sign-off
--------

``signoff run signoff/d2dx_port.toml -j 7 --record`` on run-13's final
database ended::

    SIGNOFF FAIL d2dx_port (not signed off): 18 passed; failed: gatesim, crossings, ir;
    open: rtl, routing, drc, lvs, slack, clocks, electrical
    fail setup/func/SS: -0.042107 ns (at least 0), u_tx_path.u_pipeline.beat_d[147]$_SDFF_PP0_/QN
    to u_tx_path.u_pipeline.lane_write_word[6]$_SDFF_PP0_/D; 35 of 35971 endpoints miss
    fail rule/V1.M2.EN.2: 38274 of 'enclosure of V1 by M2 on one side : 5nm'

The verdicts, against run-9's:

.. list-table::
   :header-rows: 1

   * - Check
     - Run-9
     - Run-13
   * - slack, setup func SS
     - -859 ps, 1,588 endpoints
     - -42.1 ps, 35 endpoints
   * - slack, hold func
     - -52 ps FF, 280 endpoints
     - met at SS, TT and FF
   * - slack, hold shift
     - -81 ps SS, -88 ps FF
     - -24.0 ps SS (2), -22.3 ps TT (115), -48.0 ps FF (335)
   * - slack, output hold shift
     - -79 ps on scan_out[0]
     - -42.2 ps SS, -63.0 ps TT, -61.7 ps FF on scan_out[1]
   * - electrical, slew
     - 5,401 pins at SS
     - 451 pins at SS, worst 1.99 ns at the scan_mode input of lane 3's
       clock mux
   * - ir
     - VSS 3.85%
     - VSS 2.95%, VDD 1.66%, at 100 mW (passes)
   * - gatesim
     - 23 of 24 runs
     - every run passes (bench of ``65de6d1``)
   * - crossings
     - 12 of 12
     - 11 of 12 (two unlisted crossings in lane 10, listed since)
   * - routing
     - 49,268 markers
     - 17 of 21 rule items fail: corner spacing on M2 to M6 (M3 9,047,
       M4 3,730) and end-of-line keep-out
   * - drc
     - 16 of 19 rule items in sampled windows
     - V1.M2.EN.2 38,274, M3.S.6 4,202, M2.S.6 689, V1.S.3 33, M4.S.2 6,
       M2.S.2 3
   * - lvs
     - 1,624 shorts
     - no short or open; 20 wires of the database missing from the GDS
   * - rtl
     - 1,431 registers differ
     - 882 of 17,306 registers and 8 macro inputs differ, 162 RTL
       registers without a partner

The router reported no violation, but sign-off's fresh check of the same
wires found corner spacing and via enclosure markers by the ten
thousand. The hook extracted the routed design before the repair and
again after its detailed route, and extraction drops the router's
patches. The router's 1,223 violations after the repair are most likely
the first extraction's loss, which it mended, but the second extraction
came after it, just before the stage wrote its database. The hook no longer
extracts after its route (``64cd02f``), and run-13b repeats detailed
routing with that fix.

The 20 wires missing from the GDS are 3 nm M2 stubs with no extension
beyond a via (DEF ``( 80940 * ) ( 80937 * 0 )``), which the GDS writer
drops.

The shift hold misses have two causes. The scan ports count from the mean
scan_clk arrival over every register, which the flow never timed, so
chain heads behind scan_in and the lane flops before scan_out miss; the
flow's SDC now gives those ports the larger budget (``054c144``). The
rest are functional D inputs between cfg_clk and core_clk registers
(worst ``u_cfg.credit_pool[8]`` to ``u_tx_path.u_retry.available[1][0]``,
-48.0 ps at FF): in shift the scan_clk branch reaches the core_clk mux
about 55 ps later than the cfg_clk mux (101.1 ps against 46.3 ps through
the AO22 and its input wire), while the two trees are balanced from their
own pins. The worst slews are on scan_mode, at the B2 inputs of the lane
clock muxes, and on the reset synchronizers' bypass nets below its
inverter: scan_mode is constant in func, so repair never buffers those
nets (``scan_clock.rst``).

Project checks on run-13
------------------------

Run with ``make -k check-slvt check-fourstate scan-sim reports
check-reports`` at ``65de6d1``, reading sign-off's extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share
     - 7.85% of 95,954 cells (pass); both bad cases fail
   * - Four-state run
     - no control output or tx_data bit unknown (pass); the run without
       the cfg reset fails
   * - Scan shift simulation
     - 16 chains, 17,264 flops, 2 passes (pass); the chain file one flop
       short fails on chain 15
   * - Gray bus report
     - 64 of 64 buses pass at SS and at FF
   * - Clock tree report
     - SS: core_clk 537.6 ps insertion, 123.7 ps skew; cfg_clk 491.1 ps
       insertion; rx_clk 146.7 to 189.8 ps, skew at most 13.2 ps; tx_clk
       310.5 ps. FF: core_clk skew 80.4 ps. Both bad cases fail

Run-13b
-------

Run-13b repeats run-13 from its global route (``5_1_grt.odb``) with the
hook of ``64cd02f``, which no longer extracts after its detailed route.
Every figure of the flow repeated exactly at 12 threads: detailed routing
38,762 / 6,090 / 4,642 / 193 / 12 / 3 / 3 / 0 violations, the hook's
repair of 60 hold endpoints with 63 buffers, and its route 1,223 / 77 /
47 / 0.

``signoff run signoff/d2dx_port.toml --only
placement,routing,drc,lvs,slack,electrical,clocks,parasitics,corners -j 6``
on run-13b's final database, at ``1caac50``, reported::

    FAIL  routing      5 of 6 items passed, 1881 s
            fail pending/*: nothing fails under the pending row d2dx_port:routing: remove the row
    FAIL  drc          3 of 4 items passed, 1652 s
            fail pending/*: nothing fails under the pending row d2dx_port:drc: remove the row

.. list-table::
   :header-rows: 1

   * - Check
     - Run-13
     - Run-13b
   * - lvs
     - 20 wires missing from the GDS
     - passes (only its stale pending row failed)
   * - routing
     - 17 of 21 rule items fail
     - passes (only its stale pending row failed)
   * - drc
     - 7 of 9 items fail
     - passes in the 141 of 704 windows that the deck ran on (only its
       stale pending row failed)
   * - slack, electrical
     - as above
     - unchanged, to the picosecond and the pin
   * - clocks
     - clock pin slew 64.6 ps at TT
     - the same, 64.6 ps on 6 of 17,346 pins; port skew passes

The partial run ended ``SIGNOFF FAIL d2dx_port (not signed off): 3
passed; failed: routing, drc, lvs; open: slack, clocks, electrical``, the
three failures being the stale pending rows alone.

The 20 M2 stubs that run-13's GDS lacked were most likely the extraction's
leftovers: without the closing extraction they are not in the database.
ir, power, the bench and the logic checks were not run again on run-13b;
its netlist differs from run-13's only in the router's patches.
