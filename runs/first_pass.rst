First pass to GDS
=================

Run place-4 placed the RTL of ``4436141`` with the flow of session one.
Run run-5 took the RTL of ``4151aab`` through scan, clock trees and
routing with the flow hooks added since. Both used 8 threads at the slow
corner in mode ``func``; slack before the tree is from the flow's timer
with placement parasitics and ideal clocks.

place-4
-------

The one-hot read select and Gray compares of ``909303e`` took the receive
read decision out of the worst paths: after placement repair it was no
longer among the 40 worst endpoints (-260 ps in place-3). The worst path
(-132.5 ps) then ran from a transmit lane's free count across the die into
the builder's room check and on to ``stage_a``, the PRBS state and the
replay pointer::

   gen_lane[1].u_tx_lane.free[2]/QN   134.0  AO33 122.2 ... room ...  stage_a[35]/D  -132.5

Detailed placement failed (DPL-0017 on 22 repair buffers), because the
regions of lanes 12 to 15 had become strips 142 um long and 6.5 um tall
between the lane band and the replay buffer, and cells standing in them
had no legal site within reach.

Fixes. ``4151aab`` registers each lane's room as a thermometer code, so the
hub only ANDs the lanes. ``fabc387`` gives every receive lane its own copy
of the read decision. ``fb479df`` puts lanes 12 to 15 in a column up the
notch's west side.

run-5
-----

Synthesis gave 86,744 cells (17,277 flops, all but the 38 reset
synchronizer flops swapped to SDFH after the floorplan). The lane band is
111.5 um deep at 60% density with scan flops (620 um2 a lane), lanes 12
to 15 stand in a column 43.7 um wide, and the stitch made 16 chains of
1,079 to 1,080 flops with 42 lockup latches.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Note
   * - global placement
     - -276
     - -25.0
     -
   * - placement repair
     - -169
     - -3.4
     -
   * - detailed placement
     - -255
     - -12.1
     - legalization reach raised to 100 um

Detailed placement first failed again (DPL-0017): cells that global
placement left in the lane band had to cross a region to leave it, up to
82 um, against the legalizer's reach of 27 um. With the reach raised it
passed, but legalization moved 19,154 cells by 4.6 um on average and grew
the wire length by 65% (place-3: 51%). That cost is the lane regions'
(global placement does not see them), and it is open.

The worst path after detailed placement is now the gather of the receive
flags into every lane's copy of the read decision (-255 ps before any
timing repair): a lane's synchronized write pointer, a compare, a 5-input
AND driving 17 fF of wire (167 ps), the AND of 16 lanes and the broadcast
back.

The first clock tree failed in legalization (DPL-0036): the tree's dummy
loads stood inside lane regions that they were not members of. The regions
are now released before the tree. The second tree hung the capture macros
directly on their bank gates' outputs, which reached the far stack
1,526 ps after the root; setup repair ended at -603 ps. Macros behind a
bank gate now stay on the gate's output and get a small tree of their own.

The third tree built, and repair at placement parasitics followed. The
legalizer after repair then failed on nine hold buffers with its default
reach, and in the next attempt on the two clock muxes, which the hook had
fixed off the site grid. A delay chain at the cfg_clk root was tried in
between and failed in the tools (see the implementation notes, Clocking).
With the hooks of ``3e931c4`` the run went on:

.. list-table::
   :header-rows: 1

   * - After the tree
     - Figure
   * - setup repair (410 buffers)
     - WNS +0.7 ps, no violating endpoint
   * - hold repair (6,527 buffers, stopped at 2,000 iterations)
     - WNS -215.7 ps, TNS -11.86 ns, worst ``u_tx_path.u_prbs.state[30]``

The clock tree report on the database after repair (``4_cts.odb``), with
estimated wires (``scripts/clock_tree_report.tcl``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion SS (ps)
     - Skew SS (ps)
     - Insertion FF (ps)
     - Skew FF (ps)
   * - core_clk
     - 11,427
     - 706.5
     - 201.6
     - 496.1
     - 199.0
   * - cfg_clk
     - 255
     - 271.9
     - 60.4
     - 173.5
     - 56.6
   * - rx_clk_0 to rx_clk_15
     - 313 each
     - 151.9 to 203.5
     - at most 15.6
     -
     -
   * - tx_clk
     - 683
     - 412.6
     - 98.2
     - 291.3
     - 99.2

core_clk misses both targets. Its tree has eight levels from a root at the
north edge over 11,427 sinks, and the replay macros hung on leaves are its
latest sinks. cfg_clk is clocked about 300 ps before core_clk, which is
where the hold misses that repair does not close come from. An own trunk
for core_clk and a balanced cfg_clk are the next work on the trees.

The Gray bus report on the same database (estimated wires, propagated
clocks) passes all 64 buses at both corners: worst launch to first stage
235.3 ps at SS and 107.3 ps at FF, worst spread 116.2 ps at SS and 98.0 ps
at FF, against 600 and 120 ps. The spread at SS leaves 3.8 ps.

Global routing did not converge. The flow's global route (M2 to M7, the
platform's 0.25 layer adjustment) had reached the 19th of its 30 extra
iterations against overflow after 70 minutes, and was stopped. A separate global route of the tree database
with two extra iterations and congestion allowed gave::

   Layer   Resource    Demand   Usage   Overflow
   M2        946785    367462   38.8%       2119
   M3       1291433    683188   52.9%       2026
   M4        991848    417571   42.1%       5569
   M5       1094934    461358   42.1%       1810
   M6        825072    351162   42.6%       7754
   M7        883365    236608   26.8%       1343
   Total    6033437   2517349   41.7%      20621

The average use is 42%, so the overflow is local. Summed by area, 11,763
of the 20,544 overflowing tracks lie in the north-west above the lane band,
in and around the channels of the replay buffer pairs (x 40 to 120 um,
y 114 to 210 um), and 8,638 in the middle of the lane band (lanes 3 to 11),
which the hub's lane words cross on their way north. The notch-side column
has 143. The router also dropped the non-default rules of the rx_clk and
core_clk trees to relieve the lanes (GRT-0273).

Not run on run-5: detailed routing, fill, GDS, extraction, IR drop, DRC,
LVS, power and the full ``signoff run`` in either mode. Run on the tree
database: the SLVT check (7.81%, pass), the four-state simulation (pass,
44 s), the scan shift simulation (16 chains, 17,277 flops, pass, 181 s),
the floorplan check (utilization 58.2%, above the band; pins fail
because run-5 predates ``4d7d7a3``; regions are released by design at
that stage), and ``signoff run --only size,structure,crossings`` with the
tree database standing in for the final one: size passes (86,728
synthesized cells), crossings passes 12 of 12 items with the chains and
lockup latches in, and structure failed only on the four AXI byte address
bits, which are unread by design and now listed. ``signoff run --early``
on the tree database first failed sdc only on the scan ports' functional
budget; with the configuration of ``739f689`` it passes all five of its
checks: lock, placement, constrained (19 items), exceptions (3) and sdc
(41).

The same global route of run-5's placement before the tree gave 6,493
overflowing tracks at 35% use (3,684 in the lane band, 2,477 in the
north-west), against 20,621 after the tree and its repair. The tree's
repair added 6,527 hold buffers, and the north-west, where the cfg_clk
registers, the script memories and the replay buffer's inputs are, went
from 2,477 to 11,763. The hold misses behind those buffers come from the
clock imbalances above (cfg_clk early, replay macros late), so balancing
the trees is also the first step against the congestion.

One trial followed: run-6p placed run-5's synthesis with the replay
buffer's channels widened from 10.93 to 16.2 um (``MACRO_CHANNEL=16.2``
on make's command line, flow of ``68e4fcb``), and the same global route
of its placement gave:

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflow
     - North-west
     - Lane band
     - Notch column
     - Use
   * - run-5, channel 10.93 um
     - 6,493
     - 2,477
     - 3,684
     - 321
     - 35.0%
   * - run-6p, channel 16.2 um
     - 6,339
     - 1,856
     - 3,497
     - 939
     - 34.3%

The wider channels take a quarter off the north-west, but the total hardly
moves and the notch column gets worse, so the setting stays at 10.8 um.
The overflow that stops routing comes with the tree's hold buffers, which
the clock balance has to remove first.
