Second route
============

Run-10 takes run-9's synthesis, floorplan, scan and global placement
(``3_4_place_resized.odb``, RTL ``4151aab``) and runs the flow of
``d31ac67`` from legalization on: the lane regions released before
legalization (``runs/lane_legalization.rst``), the tree as in run-9,
timing and slew repair on the global route's parasitics, and detailed
routing up to 30 iterations.

Global route
------------

The first global route stopped in its hold repair, which added a buffer
at every iteration on one scan input without moving it::

    [INFO RSZ-0046] Found 4794 endpoints with hold violations.
         160 |       0 |     110 |            0 |    +0.1% |  -6.798 | -22.019 | gen_lane[9].u_rx_lane.delay_word[67]$_DFFE_PP_/SI

The stock stage gives that repair no buffer bound, so it was stopped, and
``flow/global_route_pre.tcl`` now bounds it at 0.5% of the instances, as
the tree's repair is bounded. The second global route took 39 minutes:
pin access 4, routing 3, slew repair 15 (808 buffers on 387 nets), setup
repair 1 (76 endpoints, WNS +1.2 ps after it with global-route
parasitics) and hold repair 14 (507 buffers, then the bound).

.. list-table::
   :header-rows: 1

   * - Global route
     - Run-9
     - Run-10
   * - Overflow after 10 iterations
     - 103
     - 51
   * - Wire length
     - 1,484,065 um
     - 1,178,233 um
   * - Usage of the routing resources
     - 35.8%
     - 28.1%

Detailed route
--------------

Detailed routing ran at 12 threads with a limit of 30 iterations. It was
stopped during its 14th iteration, about 2 hours in, because the
iterations had slowed to about 15 minutes each and the router's database
would not have been written within the session. The log gives, for each
iteration, the violations after it, its run time and its CPU time:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Minutes
     - CPU minutes
   * - 0
     - 47,047
     - 14.7
     - 162
   * - 1
     - 13,195
     - 16.3
     - 174
   * - 2
     - 12,315
     - 12.6
     - 131
   * - 3
     - 3,320
     - 7.3
     - 68
   * - 4
     - 2,602
     - 4.2
     - 21
   * - 5 to 9
     - 2,229, 2,030, 1,878, 1,718, 1,554
     - 4 to 8
     - 10 to 14
   * - 10
     - 1,172
     - 8.9
     - 14
   * - 11
     - 1,003
     - 9.3
     - 14
   * - 12
     - 857
     - 14.8
     - 21

Run-9 had 101,042 and 54,155 violations after its first two iterations,
at 24 and 21 minutes each, and peaked at 42 GB; run-10 peaked at 39 GB.

From iteration 5 on the router used little more than one core. The
router's report after iteration 10 (``5_route_drc.rpt-10.rpt``) shows why:
every one of its 1,172 markers lies between x 49.8 and 159.8 um and y 86.7
and 123.7 um, and all but 13 lie in the one 20 um tile at x 40 to 60 um
and y 100 to 120 um, most of them at x 54 to 60 um and y 112 to 120 um::

    ((56, 116), 151), ((56, 118), 104), ((56, 114), 71), ((58, 116), 67), ((50, 100), 66)

That is the dense patch at the top of lanes 4 and 5, where the transmit
builder's cells stand on the lanes' own (``runs/lane_legalization.rst``),
under the bottom edge of the west pair of replay macros. The rest of the
block had routed clean by then. The markers are end-of-line keep-outs
(558), shorts (259) and spacing on M2 to M4.

Run-11
------

Run-11 is the flow of ``7176616`` from synthesis, which keeps each state
machine's RTL encoding and maps memories to flip-flops first, so that the
rtl check pairs registers by name. It ran at 4 threads beside run-10's
routing, through global routing only:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run-10 (run-9's synthesis)
     - Run-11
   * - Cells and macros after synthesis
     - 24,699 um2
     - 24,702 um2
   * - Setup after the tree's repair (placement parasitics)
     - +0.3 ps
     - +0.8 ps
   * - Hold after the tree's repair (bound reached)
     - -52.5 ps
     - -35.4 ps
   * - Global routing overflow
     - 51
     - 85
   * - Setup after repair at global route
     - +1.2 ps
     - +0.2 ps
   * - Hold at global route, 15 ps margin (bound reached)
     - -6.8 ps
     - -17.4 ps

The change costs no timing at these stages. The floorplan check and
``signoff run --early`` pass on run-11's global placement.

Keep-out at the top of the band (run-12p)
-----------------------------------------

Run-12p repeats run-11 from its pin placement with a placement blockage
over the top 25 um of the lane band (``LANE_TOP_KEEPOUT``) during global
placement only. The lanes' cells are spread over their regions after
global placement as before, so only the other logic is kept out, and the
blockage is removed before legalization. The tiles at the top of lanes 4
to 7 fell from 92% to 101% of their area in cells (run-11) to 61% to 67%;
the transmit builder's cells moved north-west, to the channel between the
script and replay macros (x 20 to 30 um, 49% to 66%). Rows of the tile map
at x 30 to 100 um::

    run-11    100   60  92  98 101  96  86  63
    run-12p   100   59  66  61  67  67  62  63

.. list-table::
   :header-rows: 1

   * - Figure
     - Run-11
     - Run-12p
   * - Legalized wire length
     - 853,791 um
     - 860,540 um
   * - Setup after the tree's repair
     - +0.8 ps
     - +0.1 ps (269 buffers in setup repair, against 127)
   * - Global routing overflow
     - 85
     - 0
   * - Global routing wire length
     - 1,209,528 um
     - 1,170,954 um
   * - Slew repair at global route
     - 880 buffers on 417 nets
     - 421 buffers on 209 nets
   * - Setup after repair at global route
     - +0.2 ps
     - 0.0 ps
   * - Hold at global route, 15 ps margin (bound reached)
     - -17.4 ps
     - -4.6 ps
   * - Global route stage
     - 56 minutes at 4 threads
     - 24 minutes at 12 threads

The change is in the flow (``flow/global_place_pre.tcl``). The floorplan
check and ``signoff run --early`` pass on run-12p's global placement.
Run-12p's detailed route was started at 8 threads to compare its first
iteration and stopped after it, to end the session's runs::

    [INFO DRT-0199]   Number of violations = 38762.
    [INFO DRT-0267] cpu time = 02:32:28, elapsed time = 00:20:06, memory = 33052.97 (MB), peak = 34205.05 (MB)

Run-10 had 47,047 after its first iteration, at 12 threads.

What follows
------------

The next run goes from synthesis to GDS with the keep-out, the synthesis
change and the hold repair after detailed routing, which run-12p's global
route makes the first candidate for a converged route.

The hold repair on the routed design (``flow/eco_hold.tcl``) was added
while run-10 was routing and has not run on run-10.
