Runs
====

Each row is one run of the flow in ``flow/`` at the slow corner, with the
SDC of mode ``func``. Slack is setup slack on core_clk from the flow's
own timer with placement parasitics; hold, overflow and DRC come only
after clock trees and routing, which have not been run. Area is cells,
taps and macros; utilization is over the L-shaped core (48,476 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - place-0
     - first integration
     - detailed placement
     - -3,652
     - -257
     - not run
     - not run
     - not run
     - not recorded
   * - place-1
     - snapshot before 9acb898, DESKEW_DEPTH 8
     - placement repair (detailed placement failed, DPL-0017)
     - -300
     - -20.5
     - not run
     - not run
     - not run
     -
   * - place-2
     - snapshot before 9acb898 (lane clock gates), DESKEW_DEPTH 6
     - detailed placement
     - -262
     - -28.9
     - not run
     - not run
     - not run
     - 24,257 (50.0%)
   * - place-3
     - f108954 (flow d46441d)
     - detailed placement
     - -260
     - -13.7
     - not run
     - not run
     - not run
     - 25,775 (53.2%)

Records: ``crc_parity_tree.rst`` (place-0 and place-1),
``trial_synthesis.rst`` (cell counts and the deskew depth),
``trial_place.rst`` (place-2 and place-3).

``layout_placed.png`` is generated: ``scripts/layout_dump.tcl`` dumps
place-3's detailed placement and ``scripts/layout_picture.py`` draws it
(lane regions in colour, other cells grey, macros blue with their pin
edge in yellow, the PHY's quarter in light grey).
