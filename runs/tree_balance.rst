Run-18: core_clk's leaf branches and bank clocks
================================================

Run-17 missed the clock tree targets on core_clk alone: 363.8 ps of
insertion and 108.6 ps of skew at SS on sign-off's extraction, against
343.8 ps and 72.5 ps in run-16. Both runs had the same placement flow, so
the difference lies in the tree hook of ``c04d6f3`` and in where the
placer put the bank clock gates.

Cause
-----

Every core_clk sink's clock path was dumped from run-16's and run-17's
final databases with sign-off's SS parasitics and func's constraints (an
OpenROAD session per run, arrival at each driver on the path). The upper
levels of the two trees agree within a few ps. The difference is in the
last stage, from a third-level branch output to a leaf buffer output:

.. list-table::
   :header-rows: 1

   * - Leaves on the branch
     - Leaves (run-17)
     - Leaf stage, mean (ps)
     - Leaf stage, worst (ps)
     - Latest leaf output (ps)
   * - 8
     - 352
     - 26.2
     - 31.8
     - 330.9
   * - 9 or 10
     - 134
     - 30.3 to 30.6
     - 42.8
     - 348.6
   * - 11
     - 22
     - 32.4
     - 50.8
     - 362.6
   * - 12 to 14
     - 53
     - 33.3 to 45.4
     - 59.1
     - 355.1

In run-16 every branch drove 8 leaves (mean 27.1 ps, worst 41.1 ps). The
leaf split of ``c04d6f3`` hangs both halves of a wide group on the same
branch, and in run-17 it split 49 groups, so 20 of the 64 branches drove
9 to 14 leaves. The latest register, ``u_tx_path.u_pipeline.wdata[134]``,
sits below ``core_clk_tree_3_1_3`` (11 leaves), whose leaf
``core_clk_tree_3_1_3_0_n`` took 50.8 ps. The tree-stage estimate (trial
cts-q1) saw only 4 ps of this. Why the extracted branch nets are so much
slower than their M5 estimate was not read.

The earliest sink moved the other way. The capture bank 0 clock gate
stood 39 um further west than in run-16, beside ``u_capture.u_tag_b0``,
so that macro's clock came at 255.2 ps (run-16: the first capture macro
at 271.3 ps). Skew is the latest register against the earliest macro.
The macros' own paths had room for a later clock on the same extraction:
49.2 ps of setup slack into the script macros, 86.8 ps of hold slack or
more into every gated macro, and over 190 ps of setup slack out of them.

Change
------

``277b956`` changes the tree hook in two places:

* Only the widest group of each branch may split, so a branch drives at
  most nine leaves. Sinks over 10 um from their leaf still move to a
  nearer leaf (64 moved in the trial, against 4 in run-17).
* Each bank clock gate's feed beside the repeater is followed by two more
  buffers, which delay the capture and script macros by about 30 ps.

Tree-stage trials
-----------------

Trials cts-q2 (one delay buffer) and cts-q3 (two, as committed) built the
trees alone on run-17's placement, without repair, and timed them at SS
with the M5 wire estimate:

.. list-table::
   :header-rows: 1

   * - Tree
     - core_clk registers (ps)
     - core_clk macros (ps)
     - Estimated skew (ps)
   * - run-17's hook (cts-q1)
     - 288.1 to 341.3
     - 263.1 to 315.5
     - 78.2
   * - one split a branch, one delay buffer (cts-q2)
     - 288.1 to 337.8
     - 278.0 to 322.5
     - 59.8
   * - one split a branch, two delay buffers (cts-q3)
     - 288.3 to 338.0
     - 292.7 to 337.0
     - 49.7

The estimate read run-17's bank 0 macros about 9 ps later than sign-off
did and its registers about 20 ps earlier, so two buffers leave room for
both errors.

Post-route ECO trial
--------------------

Trial eco-t1 ran ``flow/eco_hold.tcl`` of ``597dd0f`` alone on run-17's
routed database (ORFS's run target, 4 threads). On the flow's own
extraction it sized the two slew drivers (``_086507_`` BUFx2 to BUFx4,
``_110575_`` BUFx3 to BUFx6f) and repaired setup from -6.8 ps on 17
endpoints to +10.1 ps with 17 size-ups and 55 threshold swaps, no new
cells. Its hold repair added nothing (16 endpoints on scan_out, which
the flow's func constraints read at -32.7 ps and sign-off does not).
The session's detailed route then rerouted the whole design, not only
the 74 touched nets, since a standalone session has no global route to
start from: 1.7 million violations at 30% of the first iteration and
44 GB. It was stopped there, so that run-18's global route kept its
memory. In the flow the step runs in the detailed router's own session.

Run-18
------

Run-18 is ``make final`` and ``make signoff`` from a clean clone of main
at ``277b956``, with ``build/`` linked to a cache folder. Its placement
database is identical to run-17's (same MD5), so the tree stage is the
first that differs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run-18
   * - Tree (``4_1_cts``)
     - 19.0 min; 532 core_clk leaves for 11,436 registers, 64 sinks moved
       to a nearer leaf; setup +0.2 ps after repair; hold repair stopped at
       its bound (1,017 buffers, -50.7 ps left on scan_out under the flow's
       budget)
   * - Global route (``5_1_grt``)
     - 22.9 min; no overflow, 1,177,243 um; setup +0.7 ps after repair
       (60 buffers, 37 resized); hold bound again (516 buffers)
   * - Detailed route and post-route ECO (``5_2_route``)
     - 97.8 min, peak 41.7 GB at 12 threads; 38,468, 5,964, 4,928, 250,
       18, 1 and 0 violations in seven iterations. The ECO read setup
       -19.1 ps on the flow's extraction, sized six slew drivers, repaired
       setup to +10.8 ps (40 size-ups, 25 threshold swaps), added 3 hold
       buffers, and routed its 159 nets to 0 violations
   * - Finish (``6_report``)
     - 7.1 min

The same dump of every core_clk clock path as for run-17, on sign-off's
SS extraction of run-18:

.. list-table::
   :header-rows: 1

   * - Leaves on the branch
     - Leaves
     - Leaf stage, mean (ps)
     - Leaf stage, worst (ps)
     - Latest leaf output (ps)
   * - 8
     - 352
     - 26.1
     - 32.9
     - 335.8
   * - 9
     - 180
     - 31.1
     - 44.1
     - 341.3

The earliest macro, ``u_capture.u_tag_b0``, now comes at 280.3 ps (run-17:
255.2 ps), and the gated macros span 280.3 to 334.4 ps. The clock tree
report on sign-off's extraction passes every clock at both corners:

.. list-table::
   :header-rows: 1

   * - Clock
     - Run-17, SS
     - Run-18, SS
     - Run-18, FF
   * - core_clk insertion / skew (ps)
     - 363.8 / 108.6
     - 344.9 / 65.0
     - 257.1 / 74.4
   * - cfg_clk insertion / skew (ps)
     - 335.1 / 28.9
     - 319.8 / 21.6
     - 207.9 / 17.9
   * - tx_clk insertion (ps)
     - 233.0
     - 202.8
     - 148.9
   * - rx_clk, worst insertion / skew (ps)
     - 186.3 / 12.7
     - 182.4 / 14.2
     - 102.2 / 12.0

core_clk's earliest sink at SS is the register
``gen_lane[13].u_rx_lane.read_word[3]`` (279.9 ps) and its latest
``u_replay.rdata[93]`` (344.9 ps). At FF the earliest is
``u_capture.u_tag_b0`` again, so FF skew (74.4 ps) is the closer of the two to
its limit. The worst register clock pin slew at SS is 39.5 ps.

Sign-off
--------

A first run of sign-off's slack, electrical and clocks checks alone
(``signoff run --only``, its own output folder) on the final database
showed setup passing, so the pending rows for slack and for the clock
tree report were removed (``5854173``) before ``make signoff``. The whole
run ended:

::

   OPEN  electrical   7 of 13 items passed, 1694 s
   PASS  slack        39 of 39 items passed, 1700 s
   PASS  clocks       64 of 64 items passed, 4823 s
   SIGNOFF OPEN d2dx_port (not signed off): 26 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run-17
     - Run-18
   * - Setup slack func SS (ps)
     - -6.8 (3 endpoints)
     - +5.0
   * - Setup slack TT / FF (ps)
     - +139.1 / +205.5
     - +134.7 / +201.7
   * - Hold slack, worst of func and shift (ps)
     - +6.0 (FF)
     - +6.2 (FF)
   * - Pins over the slew limit
     - 8 at SS, worst 344.9 ps
     - 6 at every corner, worst 347.0 ps at SS
   * - Clock pin slew at TT (ps)
     - 34.0
     - 34.0
   * - Static IR drop VDD / VSS
     - 2.08% / 2.12%
     - 2.14% / 2.18%
   * - Power at TT (mW)
     - 101.1
     - 100.4
   * - Standard cell area (um2)
     - 14,393
     - 14,385
   * - Wire length (um)
     - 980,594
     - 982,355

The six slew pins are the far loads of net ``_037456_``. Its driver
``_086191_`` stands at x = 26.7 um beside one load, and the other six lie
103 to 115 um east. The post-route ECO found it over the limit on the
routed extraction and sized it from BUFx2 to BUFx4, but the pins still
read 347.0 ps at SS with 116 ps at the driver, so the wire sets the slew.
In a session on run-18's routed database, the flow's extraction gave
the same 347.0 ps, and a BUFx8 gave 318.3 ps, within 2 ps of the limit.
The post-route ECO of ``ccc16b0`` therefore buffers a sized net that stays
above 80% of its limit halfway to its far loads. That session placed the
buffer at (82.1, 173.9) um for six of the seven loads. The change has not
been legalized, routed or signed off.

The project's own checks in the same ``make signoff`` passed (exit 0):
the scan shift simulation (16 chains of 1,088 or 1,089 flops, 17,422 in
all), the four-state simulation, SLVT share (8.71% of 96,778 cells),
utilization (56.1% at placement, 57.2% routed), the Gray bus report (64
of 64 buses at SS and FF, worst 215.3 ps launch and 96.8 ps spread at
SS), the clock tree report at SS and FF, the script memory port proof and
each check's bad input.

``make handoff`` built every view from run-18's final database with the
SPEF of the first sign-off run (the same extraction) and read each back
(exit 0). The models' latest clock-to-output is within 1.8 ps of the
block at every corner in both modes.
