Clock trunks (cts-a, cts-b, run-7)
==================================

Run-5's stock trees left core_clk at 505 to 706 ps of latency at SS and
cfg_clk about 300 ps ahead of it, and the hold repair that followed added
about 10,800 buffers, which took global routing from 6,493 to 20,621
overflowing tracks. The clock paths of run-5's tree database showed three
causes:

* The tree builder had moved the core_clk mux from its north pin to the
  middle of its loads, 120 um south. The pin then drove that wire
  unbuffered: 82 ps to the mux input with a 188 ps slew, and 120 ps through
  the mux, before the first tree buffer.
* The stock H-tree spans the bounding box of the sinks, which are not
  spread evenly over the L-shaped core. Branch points far from their
  leaves gave leaf wires of 85 to 134 ps (slews of 257 to 449 ps), and
  about 1,600 registers around the replay macros and the hub formed a
  second group 130 ps later than the rest.
* cfg_clk's 255 sinks got a three-level tree against core_clk's eight.

Trunks
------

``flow/cts_pre.tcl`` now builds the top of each tree itself and leaves the
stock builder only the trees below its taps (``-clk_nets``). The core_clk
trunk halves the sinks at their median five times, with a buffer at the
centre of every half, so that each of the 32 taps has about 357 sinks.
The structure is described in the implementation notes, section Clocking.

Two trials ran ``flow/cts_pre.tcl`` on run-5's placement (3_place.odb of
run-5) with the tree builder only, no repair. Latencies are at SS with the
platform's clock wire estimate, from the port, by the clock tree report's
method.

.. list-table::
   :header-rows: 1

   * - Figure
     - run-5 (stock)
     - cts-a (16 taps)
     - cts-b (32 taps, pin buffers)
   * - core_clk registers, earliest to latest (ps)
     - 505 to 702
     - 452 to 568
     - 466 to 575
   * - core_clk macros (ps)
     - 548 to 707
     - 466 to 717
     - 459 to 635
   * - cfg_clk registers (ps)
     - 212 to 272
     - 363 to 428 (6 delay stages)
     - 462 to 527 (12 delay stages)
   * - tx_clk registers (ps)
     - 314 to 413
     - 302 to 353
     - 302 to 354
   * - Hold endpoints failing at FF before repair
     - 3,072 (TNS -189 ns)
     -
     - 1,076 (TNS -36 ns)

In cts-a one tree buffer drove three capture macros of a stack (95 fF),
whose clock then arrived 190 ps after it with a 426 ps slew, so cts-b gave
every macro clock pin its own buffer. In cts-b nine registers in ten lie
between 460 and 520 ps. The latest 770 (up to 575 ps) are the replay write
data, the receive checker's beat register and the script read data, in
taps that cover the channels between the replay macros.

Two more trials on the same placement tried to bring the capture macros,
which hang on their bank clock gates, closer to the registers. Sizing the
gates from ICGx1 to ICGx4 and dropping the driver beside each gate (cts-c)
gave 534 to 634 ps against 540 to 635 ps. Moving each gate to the middle
of its bank's macros as well (cts-d) gave 583 to 655 ps, because the wire
from the tap to the gate then became the long one. Neither was kept.

Run-7
-----

Run-7 is the flow of ``cfad1ae`` from synthesis on, 8 threads a stage.
The tree builder ran on 54 nets in 81 s. After the tree, at the flow's
corners with its M5 clock wire estimate, setup before repair was -346 ps
(449 endpoints, the worst the receive read decision of lane 1), and
repair reached +0.5 ps with 247 buffers and 96 resized cells. Hold repair
found 5,064 endpoints (worst -139 ps, TNS -2.5 ns) and inserted 5,039
buffers, against about 10,800 in run-5. It stopped at -106 ps (TNS
-0.46 ns) on a scan input path (RSZ-0064), which only the flow's SDC
times, because it leaves scan_en free. Utilization over the L-shaped core
is 55.7% after placement and 57.3% after the tree's repair.

The clock tree report on run-7's tree database (SS, platform wire
estimate) reads core_clk 447 to 636 ps, the latest sinks being capture
macros, cfg_clk 464 to 537 ps, tx_clk 304 to 340 ps, and rx_clk 145 to
206 ps with at most 14.6 ps of skew in a lane.

Global routing with two iterations, run alone on run-7's databases, found
5,117 overflowing tracks after placement and 4,373 after the tree and
before repair, so the tree itself adds no congestion.

Global routing of run-7 (30 iterations allowed) took 19 minutes for pin
access and then reduced its overflow slowly. The congestion reports gave:

.. list-table::
   :header-rows: 1

   * - Extra iteration
     - 5
     - 10
     - 15
     - 20
   * - Overflow (sum over gcells)
     - 5,367
     - 2,059
     - 1,732
     - 1,710

What is left lies in the top of the lane band (x 20 to 120 um, y 60 to
120 um), where lanes 1 to 8 send their words to the hub, horizontal on M2,
M4 and M6. A second copy (run-7b, 5 iterations) showed why run-5's global
routing never ended::

    [INFO GRT-0102] Start extra iteration 4/5
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_core_clk_trunk_0_1_1_0_1_net
    [INFO GRT-0102] Start extra iteration 1/5

The router, when its iterations end with overflow, takes the non-default
rule off one clock net and runs all its iterations again, once for each
of the 112 nets that the tree builder gave double spacing. Both runs were
stopped after about 110 and 55 minutes. ``flow/global_route_pre.tcl`` now
takes the rules off before routing, global routing takes 15 iterations
and continues with what overflow is left, and run-7c routes run-7's tree
database with that flow.

Run-7c
------

Run-7c routes run-7's tree database with the rules taken off and 15
iterations. Pin access took 11 minutes at 14 threads, and global routing
ended after 41 minutes with 1,730 overflowing tracks, 12 at most in one
gcell::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              946673        365262           38.58%             3 /  1 / 386
    M4              991848        397471           40.07%             4 /  0 / 474
    M6              825072        312086           37.83%             3 /  0 / 472
    Total          6033325       2377574           39.41%            12 /  7 / 1730

The flow's incremental route after power recovery then stopped::

    global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
    [ERROR GRT-0116] Global routing finished with congestion.

because only the first route gets ``GLOBAL_ROUTE_ARGS``. The hook now
gives every global route of the stage ``-allow_congestion``, and the
second attempt of run-7c takes 10 iterations.

The layout picture of run-7's tree database (``layout_placed.png``)
colours only lane cells that carry their lane's name, so the lanes'
unnamed gates show grey. Counted on run-7's placed database, the top of
the lane band (x 0 to 115 um, y 60 to 112 um), where the remaining
overflow lies, holds 26,349 cells of the lane regions and 2 others. The
lanes' logic is packed toward the hub end of each region, while the lower
middle of lanes 2 to 9 stands half empty, and the lane words then run
sideways through that dense strip to the hub. Spreading each lane's cells
over the whole depth of its region is the next placement change to try.

The second attempt ended global routing with 1,757 overflowing tracks
after 10 iterations (20 minutes), passed the incremental route, and then
stopped after the antenna repair::

    [INFO ANT-0002] Found 0 net violations.
    estimate_parasitics -global_routing
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

``repair_antennas`` reroutes its diodes with the same router and clears
the congestion setting, so ``flow/allow_congestion.tcl`` now adds the flag
to ``repair_antennas`` as well, in global and in detailed routing. The
third attempt of run-7c runs with it.

The third attempt (flow ``5031fd3``) ended global routing with 1,757
overflowing tracks, found no antenna violation on the routes, wrote its
global routing database (``5_1_grt.odb``) and started detailed routing,
which was still running when the session stopped.
