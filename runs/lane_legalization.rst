Lane legalization
=================

Where run-9's markers came from
-------------------------------

Run-9's detailed route left 37,743 markers in the router's report, and
89% of them lay in the lane band. They were not spread over it. In a map
of 20 um tiles they stood at the top (y 80 to 120 um) and the bottom
(y 0 to 40 um) of lanes 1 to 8, with few in between. Cell area in 10 um
tiles (``scripts/zone_density.py --tiles``) showed the same shape in the
placement: after global placement and the lane spread
(``3_3_place_gp.odb``) every lane tile held about 60% of its area in
cells, and after legalization (``3_5_place_dp.odb``) the tiles of lanes 3
to 9 held up to 103% at both ends of the band and 15% to 52% in its
middle. The legalizer, not the placer, moved them. Rows of run-9's map at
x 30 to 100 um (percent of each tile)::

      100   91 103  97 100  99  98  97
       60   28  22  17  30  19  23  27
       10   81  94  80  80  80  89  88

The legalizer places a region's cells one by one near their places. When
one cell of a group finds no site, it unplaces the whole group and puts
every member at the nearest corner of the region, which in a region
111 um tall and 9.3 um wide means both ends. Repeating the legalization of
run-9 on ``3_4_place_resized.odb`` alone gave the member counts below, in
five equal slices from the bottom of each region::

    profile lane_2  943 872 809 747 895
    profile lane_3 1383 610 450 589 1299
    profile lane_7 1240 580 472 1311 1401
    profile lane_10 1295 638 441 584 1342

Lanes 3 to 10 and 15 were packed this way, the others not.

Fix
---

The lanes already stand evenly over their regions when the spread after
global placement ends, so the regions have done their work by then.
``flow/region_release.tcl`` (the hook before detailed placement) now
removes them, and every cell is legalized near its place. Before, the
hook made cells that stood in a region members of its group while the
region stayed below 72% full. Lowering that bound to 62% or adopting no
cell kept the groups, and the legalizer, pushing the other cells out of
the regions, had not finished either trial after 40 minutes beside other
runs, so both were stopped.

.. list-table::
   :header-rows: 1

   * - Legalization of run-9's resized placement
     - Regions kept (run-9)
     - Regions released (run-10)
   * - Lanes packed at their ends
     - 3 to 10 and 15
     - none
   * - Legalized wirelength
     - 1,019,281 um
     - 835,452 um
   * - Largest move
     - 82.8 um
     - 29.1 um
   * - Run time
     - 11 minutes
     - 2 minutes

One dense patch is left. The tiles at x 40 to 80 um and y 90 to 110 um,
the top of lanes 4 to 7, hold 69% to 98% of their area in cells, against
about 60% in the rest of the band::

      100   62  95  97  98  98  75  66
       60   61  61  62  64  64  68  64
       10   58  61  60  61  61  63  63 Global
placement puts the transmit builder (``u_tx_path``, 236 of its registers
and about 4,000 unnamed cells there) between the replay macros above and
the lanes' FIFOs below, on top of those lanes' own cells. No region
steers the builder yet.

Run-10 starts from run-9's ``3_4_place_resized.odb``, since synthesis,
floorplan and global placement are unchanged.
