Run-17: release 1.0 from a clean checkout
=========================================

Release 1.0 is commit ``00da358``, whose README,
``runs/`` and ``signoff/pending`` give this run's figures.

Run-17 is ``make final`` and then ``make signoff`` on a fresh clone of
main with ``build/`` linked to a cache folder, at 8 threads through the
tree stage and 12 for routing and finishing. Every stage ran with the
flow files of ``c04d6f3``. Before sign-off the clone was brought to
``f2362e9``, which changes only the bench, the sign-off configuration,
``signoff/pending``, the Makefile's own-check list, documents and test
cases, none of which a flow stage reads. ``make final`` then rebuilt
nothing but the GDS merge.

Changes against run-16
----------------------

.. list-table::
   :header-rows: 1

   * - Miss in run-16
     - Cause read
     - Change
   * - rtl check fails in the full run
     - The check pairs the 158 flip-flops that synthesis merged or dropped
       only by a search that stops after 30 minutes of wall-clock time
     - Every flip-flop is kept through synthesis
       (``flow/synth_registers.tcl``), 17,422 scan flops against 17,264
   * - Clock pin slew at TT, 71.7 ps on 16 pins
     - Leaf ``core_clk_tree_3_1_0_7`` drove a column of registers and a few
       22 to 32 um away
     - A leaf group wider than 20 um is split in two on its branch, and a
       register over 10 um from its leaf moves to a nearer one
   * - Slew at SS, 201 pins, worst 376.1 ps
     - Routes longer than the global routes that repair had met the limit on
     - ``SLEW_MARGIN = 20`` at placement and global route
   * - Shift hold at FF, -4.3 ps on 7 AXI inputs
     - shift counts the AXI inputs from the mean scan_clk arrival, about
       50 ps after func's mean cfg_clk arrival
     - 60 ps more hold on the AXI inputs in the flow's constraints
   * - Setup at SS, -136.8 ps on nine chain heads
     - Hold delay cells under a freed scan_in setup budget
     - func's scan_in budget kept and 50 ps of extra hold (``b0c2397``,
       trial cts-s1 in ``clean_run.rst``)

With every flip-flop kept, the transmit FIFO's Gray pointer top bit has a
register of its own, so sign-off's crossing entry for the merged register
(``rd_ptr[4]``, ``wr_ptr[4]``) matched nothing and crossings failed in a
trial run of six checks on the final database. The entry was removed
(``f2362e9``).

Stages
------

Repair at placement buffered 1,974 nets with 5,535 buffers (run-16:
1,549 and 4,114) under the 20% slew margin. The tree hook split 49
core_clk leaf groups (561 leaves for 11,436 sinks), 5 cfg_clk groups (21 leaves) and 33 tx_clk groups
(65 leaves), and moved 4 sinks to a nearer leaf. Hold repair after the
tree stopped at its buffer bound (RSZ-0060) with -50.7 ps left on
scan_out[2] under the flow's enlarged scan_out budget, as in run-16.
Global routing ended with no overflow (27.9% of the resources used).
Detailed routing reached 0 violations in 8 iterations (54.6 minutes):

::

   [INFO DRT-0199]   Number of violations = 38425.
   [INFO DRT-0199]   Number of violations = 5985.
   ...
   [INFO DRT-0199]   Number of violations = 0.

The post-route ECO found 29 setup endpoints on its own extraction, sized
24 cells to end with none, added 2 hold buffers and routed 82 nets again
to 0 violations. The route stage took 86 minutes with a peak of 42.3 GB.
The 16 scan chains hold 1,088 or 1,089 flops each, with 41 lockup
latches.

Sign-off
--------

``signoff run signoff/d2dx_port.toml --record -j 5``:

::

   SIGNOFF OPEN d2dx_port (not signed off): 25 passed; open: slack, electrical;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   fail setup/func/SS: -0.006788 ns (at least 0), u_tx_path.u_pipeline.beat_d[162]$_SDFF_PP0_/QN
        to u_tx_path.u_pipeline.lane_write_word[1]$_SDFF_PP0_/D; 3 of 36284 endpoints miss
   fail slew/func/SS: 8 pins over; worst _086616_/A 0.3449 ns (at most 0.32)
   pass slew/func/TT 34.041 ps (at most 60), gen_lane[8].u_rx_lane.entry[32]$_DFFE_PP_/CLK
   pass drop/VSS 2.1238 % (at most 3), 13.4 mV at core_clk_tree_1

lock is not applicable in the run clone, which has no copy of the locked
limits beside it. The rtl check passed 7 of 7 in the full run (3,153 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run-16
     - Run-17
   * - Setup slack func SS (ps)
     - -136.8 (12 endpoints)
     - -6.8 (3 endpoints)
   * - Hold slack, worst of func and shift (ps)
     - -4.3 (shift, FF)
     - +6.0 (FF)
   * - Pins over the slew limit at SS
     - 201, worst 376.1 ps
     - 8, worst 344.9 ps
   * - Clock pin slew at TT (ps)
     - 71.7
     - 34.0
   * - Static IR drop VDD / VSS
     - 2.01% / 1.87%
     - 2.08% / 2.12%
   * - Power at TT (mW)
     - 99.6
     - 101.1
   * - Cells after synthesis
     - 86,690
     - 87,150
   * - Standard cell area (um2)
     - 14,201
     - 14,393
   * - Wire length (um)
     - 974,186
     - 980,594

The remaining setup miss is on the flit CRC's XOR tree between
``beat_d`` and ``lane_write_word``: 819 ps of data in a 941 ps period,
its start behind a BUFx3 and two wire buffers. The post-route sizing
closed it to zero on the flow's extraction, which reads it a few ps
faster than sign-off's. The two slew nets, ``_037595_`` (a BUFx2 driving
10 loads over 50 um) and ``_056329_`` (a BUFx3 across 98 by 102 um),
come from timing repair at global route, which checks no slew. On
sign-off's SS extraction of run-17, with func's constraints, sizing their
drivers up to BUFx4 and BUFx6f cleared all eight pins (an OpenROAD
session alone, not routed). The setup repair in the same session crashed
in the global router's callback, since that session had no incremental
global route open, so the effect of a 10 ps setup margin was not seen.
Both are the next changes to the post-route ECO.

The project's own checks
------------------------

The own checks ran in the same ``make signoff``. The scan shift simulation
flushed all 16 chains (``SCAN SHIFT PASS``), the four-state run, SLVT
share (8.76% of 96,778 cells), utilization (56.1% at placement, 57.2%
routed, cells and macros over the L-shaped core), the Gray bus report at
SS and FF, the script memory port proof and every check's bad input
passed. The clock tree report failed on core_clk:

::

   Clock       Sinks  Tree  Earliest Insertion  Limit    Skew  Limit  Result
   core_clk    11452     7     255.2     363.8  350.0   108.6   80.0  FAIL (insertion, skew)
   cfg_clk       252    14     306.2     335.1  350.0    28.9   80.0  PASS
   tx_clk        789     4     168.1     233.0  350.0    64.9      -  PASS

At FF core_clk reads 270.4 ps and 103.6 ps of skew. Every rx_clk passes
(at most 186.3 ps and 12.7 ps at SS). This is a regression from run-16
(343.8 ps and 72.5 ps at SS). The earliest sink is the capture tag macro
``u_capture.u_tag_b0`` at 255.2 ps (run-16: a capture data macro at
271.3 ps) and the latest register ``u_tx_path.u_pipeline.wdata[134]``,
below ``core_clk_tree_3_1_3``. The leaf split hangs both halves of a
split group on the branch above, so 20 of the 64 third-level branch
buffers drive 9 to 14 leaves instead of 8. Trial cts-q1 built the trees
alone (no repair) on run-17's placement and timed them at SS with the M5
wire estimate, with main's hook and with at most one split a branch (the
widest group):

.. list-table::
   :header-rows: 1

   * - Tree
     - core_clk sinks (ps)
     - tx_clk sinks (ps)
   * - run-16's tree stage (no split)
     - 263.3 to 337.3
     - 185.5 to 205.5
   * - main's hook (run-17), 561 core_clk leaves
     - 263.1 to 341.3
     - 183.1 to 237.1
   * - at most one split a branch, 532 leaves
     - 263.1 to 337.8
     - 184.2 to 209.9

At the tree stage the extra branch load costs core_clk 4 ps and tx_clk
32 ps, so it explains only part of the 20 ps that run-17's routed
core_clk tree gained over run-16's, and the 16 ps earlier macro. The rest
has not been read. Limiting the split to one group a branch is not in
main, because its effect on the clock pin slew after routing is unknown.

Gray bus report, worst of the 64 buses:

.. list-table::
   :header-rows: 1

   * - Corner
     - Launch to first stage (limit 600 ps)
     - Arrival spread (limit 120 ps)
   * - SS
     - 214.3 ps
     - 95.7 ps
   * - FF
     - 93.5 ps
     - 47.8 ps

Hand-off
--------

``make handoff`` built every view from run-17's final database and
sign-off's parasitics and read each back. The abstract has 717 pins on
the outline, obstructions on M1 to M7 and the supplies on M8 and M9. The
timing models' latest clock-to-output is within 1.7 ps of the block's own
extracted timing at every corner in both modes. Their earliest
clock-to-output and input hold stay optimistic by up to 85 ps, as
``write_timing_model`` writes them.
