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

Records: ``crc_parity_tree.rst`` (place-0 and place-1),
``trial_synthesis.rst`` (cell counts and the deskew depth),
``trial_place.rst`` (place-2 and later).
