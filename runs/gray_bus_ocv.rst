Gray bus spread with early and late readings
============================================

The specification limits the spread of arrivals across the bits of each of
the 64 Gray pointer buses to 120 ps, clock arrival included, at SS with
OCV. Up to ``0e117ea`` the Gray bus report read one late arrival a bit
(late launch clock, late data delay, late capture clock) and graded the
largest less the smallest. Every term then carries the same 5% late
derate, which cancels between the bits, so the figure held no OCV window.

Cause and fix
-------------

From ``0e117ea`` each bit has a late arrival (late launch latency, max data
delay, early capture latency) and an early one (early launch latency, min
data delay, late capture latency). A bus's spread is the largest, over
every ordered pair of its bits and each bit with itself, of the one's late
arrival less the other's early arrival, less the late minus early reading
at the last pin that the pair's launch clock paths share and at the last
pin that their capture clock paths share. That credit is the usual common
path pessimism removal, taken at a driver pin, so the wire from the last
shared driver to each register stays in the window, as in the timer's own
checks. The report lists the pair that sets each bus's spread and the
credit taken.

Cases
-----

Two cases are written by ``tests/cases/gray_bus_cases.py`` and timed with
``tests/cases/gray_bus_ocv.sdc`` (15% derate, since a few cells stand in
for a full tree and path), both with placement parasitics at SS.
``make check-reports`` runs them beside the ideal-clock far-bit case, and
each must fail on exactly the reasons given (every case fails on
``count``, since it holds one bus of 64).

.. list-table::
   :header-rows: 1

   * - Case
     - Report up to ``0e117ea``
     - Report from ``0e117ea``
   * - ``gray_bus_ocv_window``: a clock buffer of its own 90 um from each
       launch register, 150 um of data wire a bit
     - spread 1.6 ps, PASS
     - spread 203.0 ps (bit 4 late against bit 0 early, 106.9 ps
       credited on the capture trunk), FAIL
   * - ``gray_bus_shared_trunk``: one launch and one capture trunk, 20 um
       of data wire
     - spread 0.5 ps, PASS
     - spread 40.2 ps with 151.9 ps credited, PASS (192.1 ps without the
       credit)
   * - ``gray_bus_far_bit`` (ideal clocks, one first stage 250 um away)
     - FAIL on spread
     - spread 380.2 ps, FAIL

Run-23's tree and global route
------------------------------

Run-23 is ``make signoff SIGNOFF_JOBS=5`` in a clean clone of ``bc7121b``
(the flow of run-22). On its tree database (``4_cts.odb``, placement
parasitics) the new report adds 14 to 50 ps to every bus's spread (29 ps
on average) against the old one on the same database:

.. list-table::
   :header-rows: 1

   * - Bus
     - One derate (ps)
     - Early and late (ps)
     - Credit (ps)
   * - ``gen_lane[3].u_rx_lane.rd_gray``
     - 90.0
     - 117.4
     - 72.4
   * - ``gen_lane[9].u_tx_lane.wr_gray``
     - 70.4
     - 109.4
     - 60.3
   * - ``gen_lane[4].u_tx_lane.rd_gray``
     - 56.5
     - 90.5
     - 73.3
   * - ``gen_lane[5].u_tx_lane.wr_gray``
     - 55.9
     - 89.0
     - 73.3

The global route's database reads the same at SS and 74.6 ps at worst at
FF (``gen_lane[9].u_tx_lane.wr_gray``). The two worst buses have different
causes. In lane 3's receive read pointer, bit 0's register also drives an
XNOR2 in the hub 73 um away, unbuffered, so its QN net carries 17.9 fF,
its slew is 231.7 ps and its data delay 202.4 ps against 111 to 116 ps on
the other bits (the repair buffered that load on bit 1 but not on bit 0).
In lane 9's transmit write pointer, bit 1's register sits on another
core_clk leaf, 36 ps earlier than the other four, and bit 4's data delay is
124.9 ps against 86 to 92.

Run-23's final layout
---------------------

Both reports were run on run-23's final database (``6_final.odb``, after
the final ECO) with sign-off's extraction of it (``SS.spef`` and
``FF.spef`` from sign-off's parasitics step), report script at
``10640de``. Every bus passes at both corners, and no bit has a tracing
problem.

.. code-block:: text

   PASS: 64 of 64 buses pass (64 found, 320 of 320 bits), corner slow
   PASS: 64 of 64 buses pass (64 found, 320 of 320 bits), corner fast

.. list-table::
   :header-rows: 1

   * - Figure
     - SS, one derate
     - SS, early and late
     - FF, one derate
     - FF, early and late
   * - Worst spread (ps)
     - 67.6 (lane 3 receive read)
     - 98.2 (lane 9 receive read, 42.8 credited)
     - 28.9 (lane 9 receive read)
     - 50.1 (lane 9 receive read, 24.3 credited)
   * - Added over one derate, per bus (ps)
     -
     - 14.5 to 47.5, mean 28.5
     -
     - 7.5 to 26.1, mean 15.3
   * - Buses over 80 ps
     - 0
     - 4
     - 0
     - 0
   * - Worst launch to first stage (ps, late)
     - 213.2 (lane 10 receive read)
     - 213.2
     - 96.2
     - 96.2

.. code-block:: text

   Bus                                Launch     Capture        Delay   Limit    Spread   Limit  Pair  Credit  Result
   gen_lane[9].u_rx_lane.rd_gray      core_clk   rx_clk_9       152.3   600.0      98.2   120.0   0>4    42.8  PASS
   gen_lane[3].u_rx_lane.rd_gray      core_clk   rx_clk_3       180.9   600.0      93.0   120.0   0>4    56.3  PASS
   gen_lane[5].u_tx_lane.wr_gray      core_clk   tx_clk         138.9   600.0      87.8   120.0   0>1    52.4  PASS
   gen_lane[12].u_rx_lane.rd_gray     core_clk   rx_clk_12      171.1   600.0      87.3   120.0   2>4    43.5  PASS

The worst bus's margin of 21.8 ps comes from its data delays: bits 0, 2
and 3 of lane 9's receive read pointer take 146.7 to 152.3 ps, bits 1 and
4 take 88.2 and 91.9, and the core_clk launch latencies agree within
2.1 ps. The cause of the slow bits on the final layout was not traced
(at the tree stage the slowest bits were those whose register also drove a
far load unbuffered). Since every bus is within the limit, no layout
change followed.
