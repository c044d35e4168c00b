Hold repair that ends below its bound, and recovery
===================================================

Up to run-20 hold repair never ended on its own. After the tree it
stopped at its bound of 1% of the instances, and at global route at 0.5%::

    [INFO RSZ-0046] Found 5389 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1017 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
    [INFO RSZ-0046] Found 4059 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 516 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

This record reads where run-20's endpoints and buffers stood, names the
two causes, and follows the fix through trial t21 and run-21.

Census of run-20
----------------

Run-20 is the clean ``make signoff`` of release 1.2, whose final
database is byte-identical to run-19's. Every figure here is at FF, from
``scripts/hold_census.tcl`` sessions on run-20's databases, run by
``scripts/hold_census.sh`` with ``RUN_DIR`` at run-20's build folder
(tables made by ``scripts/hold_census_tables.py``). The sessions read this change's
constraints, so their ``scan_out`` figures are not run-20's and are left
out below.

Endpoints under the flow's 15 ps margin, under ``constraints/flow.sdc``
(``si_chain`` is a scan input fed by the chain element before it):

.. list-table::
   :header-rows: 1

   * - Database
     - Parasitics
     - Under 15 ps
     - Under 0 ps
     - si_chain
     - Functional D
     - Macro pins
     - Chain heads
   * - 4_1_tree (before repair)
     - placement estimate
     - 5,373
     - 246
     - 4,825
     - 134
     - 396
     - 16
   * - 4_cts (after the tree's repair)
     - placement estimate
     - 4,215
     - 1
     - 4,164
     - 39
     - 8
     - 2
   * - 5_1_grt
     - global route estimate
     - 3,653
     - 0
     - 3,601
     - 28
     - 17
     - 5

After each repair every endpoint left under the margin but one lay between
10 and 15 ps, and 4,164 of the 4,215 after the tree were scan inputs fed
straight from the flop before. Their slack is the flop's own clock to
output less the scan input's hold and the 10 ps uncertainty, 10 to 20 ps
at FF, and 1,971 of them join two flops on one leaf net, where no buffer
was ever needed. The repair took them in slack order, so it spent its
bound lifting the worst of them above 10 ps and left the rest at 10 to
15 ps, all of which sign-off passed.

Run-20's 1,644 hold buffers (1,127 from the tree stage, of which its
RSZ-0032 line counts 1,017 because the count restarted within the call;
516 from global route, of which 2 were removed there; 3 from the post-route
ECO) feed these endpoints:

.. list-table::
   :header-rows: 1

   * - Feeds
     - Buffers
     - From the tree
     - From global route
   * - si_chain
     - 1,009
     - 700
     - 307
   * - several kinds
     - 347
     - 270
     - 77
   * - functional D
     - 133
     - 118
     - 15
   * - macro pins
     - 94
     - 7
     - 86
   * - scan_out
     - 37
     - 9
     - 28
   * - chain heads
     - 24
     - 21
     - 3

With every hold buffer taken out of an in-memory copy of the final
database and the placement estimate made again, 198 endpoints missed hold
in func and 201 in shift (61 scan inputs, 77 macro pins, 55 functional D,
7 chain heads), and 864 fell under 10 ps. So at most 266 of the 1,644
buffers were needed for 0 ps and at most 896 for 10 ps. These figures rest
on the estimate. The 37 buffers on ``scan_out`` were needed by neither
mode, because the flow's SDC had given ``scan_out`` 200 ps more hold than
shift needs.

Sign-off's extraction against the flow's estimates, extracted minus
estimated hold slack over endpoints under 50 ps, func:

.. list-table::
   :header-rows: 1

   * - Estimate
     - Endpoints
     - 0.1st percentile
     - 1st
     - 5th
     - Median
   * - placement, on 6_final
     - 30,059
     - -36.8 ps
     - -13.7 ps
     - -1.9 ps
     - +0.2 ps
   * - placement, endpoints estimated at 10 to 15 ps
     - 3,900
     - -5.4 ps
     - -2.8 ps
     - -1.6 ps
     - -0.1 ps
   * - global route, on 5_1_grt
     - 30,018
     - -9.9 ps
     - -4.1 ps
     - -2.1 ps
     - -0.4 ps

The long tail of the placement estimate is the clock. The script bank's
gate net takes 85.8 ps extracted against 40.3 ps estimated, which puts
those macro pins 41 ps later, and single core_clk branch nets differ by
about 20 ps. The scan inputs, which the margin mostly acts on, have a
1st percentile of -4.8 ps. The census's extracted slacks match
sign-off's (worst +6.34 ps against +6.30 ps in both modes, 34,282 shift
endpoints and all func endpoints but ``scan_out`` within 1 ps). Sign-off's
FF, TT and SS parasitic files are byte-identical, since the kit has one
set of RC rules.

Power at TT on the workload, by group, from sign-off's instance table
(56.4 mW of cells, to which sign-off adds the macros' 44 mW estimate):

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - Registers
     - 17,501
     - 20.55
     - 2.55
     - 0.43
     - 23.52
   * - Combinational
     - 76,424
     - 6.91
     - 11.47
     - 0.73
     - 19.10
   * - Clock network
     - 1,213
     - 6.79
     - 6.44
     - 0.21
     - 13.44
   * - Hold buffers
     - 1,644
     - 0.08
     - 0.10
     - 0.00
     - 0.18
   * - Macro pins
     - 16
     - 0.00
     - 0.19
     - 0.00
     - 0.19

Of the 1.36 mW of leakage, the 7,662 SLVT cells off the clock leak
0.54 mW, and 6,125 of them have more than 200 ps of setup slack at SS
(0.42 mW). Hold buffers and thresholds can therefore recover only a few
tenths of a milliwatt. Register and clock power dominate.

Causes and fix
--------------

The blanket 15 ps hold margin lay inside the natural slack of the scan
inputs, so after the tree about 4,000 endpoints that needed nothing sat
under it, and the repair ended at its bound on them. The ``scan_out``
budget, 200 ps larger than func's so that the flow's one-mode repair
covered shift, could not be met by buffers on the path that the repair
chose, and it spent the last iterations there.

The fix, in ``3c89114``:

* Each chain ends in a latch (DLLx1) beside its tail flop and clocked
  with it (``flow/scan_stitch.tcl``). ``scan_out`` then changes on the
  falling edge of scan_clk and holds through the rising edge, half a
  period, so the flow's SDC gives it func's own budget, and func times it
  from the falling edge. The change was reviewed with the requirements by
  working cases through it (design review rows S1 to S6).
* The tree stage and global route repair hold to 10 ps and the post-route
  ECO to 8 ps on the routed extraction. An endpoint at 10 ps by the
  placement estimate reads at most 7.5 ps less extracted (2.8 ps at the
  1st percentile), so about one in a hundred reaches the ECO, which lifts
  it to 8 ps, above run-19's +6.3 ps at sign-off.
* The final ECO first swaps logic cells off the clock to a higher
  threshold where setup allows, then swaps thresholds down where setup is
  under 18 ps (``flow/eco_final.tcl``).

Trial t21
---------

Trial t21 ran ``3c89114``'s stitch, constraints and margin from a clean
build folder through global route (8 threads)::

    [INFO RSZ-0046] Found 980 endpoints with hold violations.
        final |       0 |     871 |            0 |    +0.4% |  10.001 |   0.000 | gen_lane[12].u_rx_lane.entry[0]$_DFFE_PP_/SI
    [INFO RSZ-0032] Inserted 871 hold buffers.
    ...
    [INFO RSZ-0046] Found 308 endpoints with hold violations.
        final |       0 |     385 |            0 |    +0.1% |  10.013 |   0.000 | gen_lane[12].u_rx_lane.entry[0]$_DFFE_PP_/SI
    [INFO RSZ-0032] Inserted 385 hold buffers.

Both repairs ended on their own at the margin. The database after global
route holds 1,336 hold buffers (951 from the tree stage, whose RSZ-0032
line counts 871 because its count restarted at iteration 40 as in run-20,
and 385 from global route), against 1,641 in run-20's at the same stage,
with no overflow (96,424 cells). Of the 1,336, 761 feed scan inputs from
the chain, 279 several kinds, 195 functional D, 79 macro pins and 21 chain
heads, and none feeds ``scan_out``. In each repair one
endpoint stayed 2 ps above 0 for some 200 iterations while the buffer
count rose (``u_tx_path.u_pipeline.wdata[90]/SI`` after the tree), so the
count still holds some buffers that the margin did not need.

Recovery trials on run-20's final database
------------------------------------------

``repair_timing -recover_power 100 -match_cell_footprint`` changed 5,651
cells in 744 s. Two faults of the tool showed. It ignores
``-setup_margin`` (26Q2 passes only the percentage to the resizer) and
kept changes while the worst setup stayed above half its start, from
15.8 to 8.0 ps. The kit's Liberty has no ``cell_footprint``, so
``-match_cell_footprint`` let it size 2,173 cells down (INVx2 to INVx1),
which would move pins on a routed database. Taking those back left 3,120
threshold swaps (2,345 SLVT to RVT, 745 LVT to RVT), leakage at SS 1.26
to 1.11 mW, SLVT share 8.7% to 6.3%, and after a threshold repair worst
setup at 15.6 ps. The swaps also took 20 reset synchronizer flops and the
41 lockup latches, and 702 hold endpoints fell by up to 2.6 ps through
their clock pins, so the final ECO takes back every flop, latch, clock
gate and clock tree cell as well.

The same recovery at global route (sizing allowed) saved 108 um2 (0.75%)
and 14% of leakage, but it added 40 setup violators that nothing after it
in the stage repairs, and a setup repair after it stopped on GRT-0228.
It is not in the flow.

Run-21
------

Run-21 is one ``make signoff`` of ``fa0ba21`` from a clean clone, with
``build/`` linked to an empty folder (15 cores, 2 h 59 min, the route
stage 65 minutes at 40.7 GB). Its tree and global route databases equal
t21's (the same 4_1_cts sha1). Every hold repair ended on its own::

    [INFO RSZ-0032] Inserted 871 hold buffers.      (4_1_cts.log, ended at 10.001 ps)
    [INFO RSZ-0032] Inserted 385 hold buffers.      (5_1_grt.log, ended at 10.013 ps)
        final |       0 |      27 |            0 |    +0.0% |   8.088 |   0.000 | u_tx_path.u_pipeline.beat_c[124]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 27 hold buffers.       (5_2_route.log, post-route ECO)

The final ECO then read the final extraction and recovered power::

    eco_final: power recovery kept 3070 threshold swaps and took back 2173 other changes
    eco_final: worst setup -11.1 to 19.4 ps, worst hold -8.0 to -8.0 ps
    eco_final: 3093 cells swapped to another threshold

Sign-off gave ``SIGNOFF FAIL d2dx_port (not signed off): 24 passed;
failed: routing, slack, electrical``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run-19 and run-20
     - Run-21
   * - Hold repair after the tree
     - 1,017 logged (1,127 placed), at the bound
     - 871 logged (951 placed), ended at 10 ps
   * - Hold repair at global route
     - 516, at the bound
     - 385, ended at 10 ps
   * - Hold repair after routing
     - 3
     - 27, ended at 8 ps
   * - Hold buffers in the final netlist
     - 1,644
     - 1,363
   * - Cells after the final ECO
     - 96,782
     - 96,452
   * - Standard-cell area
     - 14,385.2 um2
     - 14,361.8 um2
   * - Power at TT on the workload
     - 100.43 mW
     - 100.15 mW
   * - Leakage at TT
     - 1.36 mW
     - 1.19 mW
   * - SLVT share
     - 8.73%
     - 6.32%
   * - Setup at SS
     - +15.8 ps
     - +19.4 ps
   * - Hold at FF
     - +6.3 ps
     - -8.0 ps (one endpoint)
   * - Worst slew at SS
     - 310.8 ps
     - 331.5 ps (11 pins on one net over 320 ps)
   * - Router markers
     - 0
     - 1
   * - core_clk insertion and skew at SS
     - 345.4 ps, 65.5 ps
     - 380.7 ps, 96.9 ps
   * - core_clk skew at FF
     - 74.8 ps
     - 100.9 ps
   * - IR drop, VDD and VSS
     - 2.14%, 2.19%
     - 2.18%, 1.98%
   * - Gray buses, worst delay and spread at SS
     - 215.3 ps, 96.8 ps
     - 210.6 ps, 95.6 ps

The hold, area, cell and power targets are met, and no repair stage ends
at its bound. Four misses stand, each in ``signoff/pending``.

* One hold endpoint, ``u_cfg.prbs_seed[4]`` to ``u_tx_path.u_prbs.state[4]/D``
  (cfg_clk to core_clk), reads -8.0 ps at FF. The post-route ECO's setup
  repair sized cells on that path, its hold repair ended at +8.1 ps with
  wire-load estimates on the changed nets (EST-0027), and the route of
  those nets lost 16 ps. The final ECO only swaps thresholds.
* The power recovery swapped the BUFx2 ``_095444_``, which drives ten loads,
  from SLVT to RVT, and 11 pins read up to 331.5 ps at SS against 320 ps.
  The final ECO now takes back the swap of every driver of a net over the
  limit (``50c48b2``). On run-21's database before its final ECO it took
  back 2 swaps and kept 3,092, setup ended at +19.4 ps, and
  ``report_check_types -max_slew -violators`` found no violator at SS
  after the swaps were applied (11 on run-21's own final database).
* Detailed routing kept one M4 spacing marker, 61 nm between the access
  wire of pin ``rx_valid[15]`` and the notch's routing obstruction, from
  its 5th iteration to its 30th, and the post-route ECO's route kept it. A
  reroute of that net alone, its wires destroyed, on a copy of the routed
  database was first stopped by the machine's memory limit while sign-off
  ran beside it. Run again afterwards, it stopped with DRT-1231 on an
  untouched pin (``gen_lane[8].u_rx_lane.entry[257]/SE`` has no access
  point), with the marker still counted at 90% of its first iteration.
* core_clk's tree came out about 35 ps slower at its latest sinks than
  run-20's (the trunk net ``core_clk_tree/Y`` carries 67.8 fF against
  56.4 fF), so the clock tree report reads 380.7 ps of insertion and
  96.9 ps of skew at SS and 100.9 ps of skew at FF. Run-20 had 4.6 ps of
  insertion margin. The stage that moved the trunk's loads was not found.

The clock tree report also failed every receive clock on run-21, because
it did not count the tail latch, which the lane's clock drives, as the
lane's. With that fixed (``e33b27b``) the report reads every receive clock
passing on the same layout. The design review did not catch it.

Not run: a second full run with the slew fix, the hand-off views of
run-21, and the removal census on run-21's buffers.
