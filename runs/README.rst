Runs
====

Each row is one run of the flow in ``flow/`` at the slow corner, with the
SDC of mode ``func``. Slack is setup slack from the flow's own timer with
placement parasitics unless the row says otherwise. Area is cells, taps
and macros; utilization is over the L-shaped core (48,476 um2).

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

   * - place-4
     - 4436141
     - placement repair (detailed placement failed, DPL-0017)
     - -133
     - -3.2
     - not run
     - not run
     - not run
     -
   * - run-5
     - 4151aab (flow 3e931c4, pins before 4d7d7a3, constraints before 2dc869d)
     - global route (not converged, stopped); a trial global route gave
       20,621 overflow after the tree
     - +0.7 after the tree's repair (placement parasitics); -255 after
       detailed placement
     - 0; -12.1
     - -215.7 (TNS -11.86 ns)
     - 20,621 (6,493 before the tree)
     - not run
     - 28,219 (58.2%) after the tree's repair
   * - run-6p
     - 4151aab (flow 68e4fcb, MACRO_CHANNEL 16.2)
     - detailed placement, then a trial global route
     - not read
     - not read
     - not run
     - 6,339 (before the tree)
     - not run
     -
   * - run-7
     - 4151aab (flow cfad1ae)
     - global route (stopped after 110 minutes, see run-7c)
     - +0.5 after the tree's repair (placement parasitics); -346 before it
     - 0; -45.8 before it
     - -106 on a scan input path (TNS -0.46 ns), 5,039 hold buffers
     - 2,059 after 10 extra iterations (5,117 before the tree, two
       iterations)
     - not run
     - 27,796 (57.3%) after the tree's repair
   * - run-7c
     - run-7's tree database, flow 0690ac0 then ce9465f
     - global route: 1,730 overflow after 15 iterations, then stopped
       (GRT-0116); second attempt 1,757 after 10, stopped after antenna
       repair (EST-0005); third attempt (flow 5031fd3) 1,757 after 10,
       global routing database written, detailed routing running at the
       session's stop
     - as run-7
     - as run-7
     - as run-7
     - 1,730
     - not run
     - as run-7
   * - run-8
     - 4151aab (flow 9c3e74b, lane spread)
     - tree stage, stopped in hold repair; a trial global route of the
       placed database
     - not read
     - not read
     - not read
     - 3,048 before the tree, two iterations (run-7: 5,117)
     - not run
     - not read
   * - run-9
     - 4151aab (flow 4af87d5)
     - GDS and sign-off (detailed routing stopped after two iterations)
     - +0.7 after the tree's repair (placement parasitics); -859
       extracted at SS
     - -250.5 extracted at SS
     - -50.9 after repair in the flow, 997 hold buffers; -52 extracted at
       FF (func), -333 at SS (shift)
     - 103
     - 54,155 router violations; 49,268 sign-off markers
     - 27,341 (56.4%) routed, cells and macros
   * - run-10
     - 4151aab, run-9's global placement (flow d31ac67 from legalization)
     - detailed route, stopped in its 14th iteration (857 violations after
       the 13th; all but 13 markers of the 10th in one 20 um tile); no
       database written
     - +1.2 after repair at global route (global-route parasitics);
       not extracted
     - 0 after repair at global route
     - -6.8 against the 15 ps margin at global route, 507 hold buffers
       (bound)
     - 51
     - 857 router violations after 13 iterations (run-9: 54,155 after two)
     - not read
   * - run-11
     - 4151aab (flow 7176616, synthesis keeps FSM encodings and maps
       memories first), 4 threads beside run-10's routing
     - global route
     - +0.8 after the tree's repair (placement parasitics); +0.2 after
       repair at global route
     - 0
     - -35.4 after the tree's repair (bound); -17.4 against the 15 ps
       margin at global route (bound)
     - 85
     - not run
     - 24,702 after synthesis (run-9: 24,699)
   * - run-12p
     - 4151aab (flow 7176616 with the keep-out at the band's top), from
       run-11's pin placement
     - global route; detailed route stopped after its first iteration
     - +0.1 after the tree's repair (placement parasitics); 0.0 after
       repair at global route
     - 0
     - -34.7 after the tree's repair (bound); -4.6 against the 15 ps
       margin at global route (bound)
     - 0
     - 38,762 router violations after the first iteration (run-10:
       47,047), then stopped
     - 24,702 after synthesis
   * - run-13
     - run-12p carried on with the flow files of 65de6d1 from detailed
       routing
     - GDS and a whole sign-off run
     - -42.1 setup func SS, extracted (sign-off; 35 endpoints)
     - -0.37
     - func met; shift -48.0 at FF (335 endpoints) and -61.7 output hold
       on scan_out[1] (sign-off)
     - 0
     - 0 from the router; sign-off's fresh check 14,290 corner spacing
       and 38,274 V1 enclosure markers, from the hook's closing extraction
     - 14,297 cells (sign-off placement), 95,954 cells
   * - run-13b
     - run-13 from its global route, with the hook of 64cd02f
     - GDS; sign-off of placement, routing, drc, lvs, slack, electrical,
       clocks, parasitics and corners
     - -42.1 setup func SS, extracted (sign-off; 35 endpoints)
     - -0.37
     - as run-13
     - 0
     - 0 from the router and in sign-off's routing check; drc passes in
       its 141 sampled windows
     - as run-13
   * - run-15
     - 054c144 from synthesis (the cts-t3 trees, the scan port budgets of
       the flow SDC, the macro grid halo fix), ``make cts`` and global
       route at the pinned threads
     - global route, then stopped for the session's end
     - +0.7 after the tree's repair; +0.3 after repair at global route
     - 0
     - -106.0 after the tree's repair (bound, 998 buffers); -59.8 at
       global route (bound, 506 buffers), both on u_script.read_bank/SI
     - 0
     - not run
     - 24,702 after synthesis
   * - cts-t1
     - 1ac521d with trees of four, eight and sixteen, on run-13's
       placement
     - clock tree
     - -17.6 after the tree's repair and legalization (placement
       parasitics)
     - -0.02
     - -28.6 at FF after the tree's repair (bound)
     - not run
     - not run
     -
   * - cts-t2
     - as cts-t3 with an LVT cfg_clk delay chain, on run-13's placement
     - clock tree
     - +0.5 after the tree's repair and legalization (placement
       parasitics)
     - 0
     - -15.3 at FF after the tree's repair (bound)
     - not run
     - not run
     -
   * - cts-t3
     - the trees of ``clock_insertion.rst``, on run-13's placement
     - clock tree
     - +0.5 after the tree's repair and legalization (placement
       parasitics)
     - 0
     - -6.2 at FF after the tree's repair (bound)
     - not run
     - not run
     -
   * - scan-t1
     - the scan_clk tree and scan_mode buffers of ``scan_clock.rst``, on
       run-15's placement
     - clock tree
     - +0.5 after the tree's repair and legalization (placement
       parasitics)
     - 0
     - -5.9 at FF after the tree's repair (bound); shift -20.3 at FF
     - not run
     - not run
     -
   * - cts-t4
     - ``fd0a404`` (branch buffers midway across their groups), tree stage
       alone on run-15's placement
     - clock tree, without repair
     - not timed
     - not timed
     - not run
     - not run
     - not run
     -
   * - cts-s1
     - run-16's tree stage with func's scan_in setup budget kept in the
       flow's constraints and 50 ps of extra hold (``clean_run.rst``)
     - clock tree
     - -0.3 (placement parasitics); chain heads +30.6
     - -0.0003
     - -52.0 at FF (bound, scan_out); shift +10.8 at FF
     - not run
     - not run
     -
   * - rtl-a
     - sign-off's rtl check alone on each stage of run-13 and run-16
     - check only
     - 
     - 
     - 
     - 
     - 
     -
   * - run-16
     - main from a clean clone, ``ad63fc0`` to ``04121f1`` by stage
       (``clean_run.rst``)
     - GDS
     - +0.2 after the tree, +0.3 at global route, -46.3 at the routed
       extraction and +0.1 after the post-route sizing
     - 0 after each repair
     - -52.0 at FF after the tree (bound), -28.4 at global route (bound),
       -32.1 after routing, all on scan_out under the flow's budget
     - 0
     - 0 after 7 iterations
     - 27,007 at placement (55.7%)
   * - run-17
     - main from a clean clone, stages at ``c04d6f3``, sign-off at
       ``f2362e9`` (``release_run.rst``); release 1.0 is ``00da358``
     - GDS
     - 0 after the post-route sizing on the flow's extraction, -6.8 at
       sign-off
     - 0 after each repair, -0.014 at sign-off
     - -50.7 at FF after the tree (bound), -28.6 at global route (bound),
       both on scan_out under the flow's budget; +6.0 at sign-off
     - 0
     - 0 after 8 iterations
     - 27,213 at placement (56.1%), 27,736 routed (57.2%)
   * - cts-q1
     - run-17's placement, the tree hook of ``597dd0f`` and a copy with at
       most one leaf split a branch (``release_run.rst``)
     - clock tree, hook only
     - not timed (core_clk latest sink 341.3 and 337.8 at SS, estimated)
     - 
     - not run
     - not run
     - not run
     -
   * - cts-q2
     - run-17's placement, one leaf split a branch and one delay buffer on
       each bank gate's feed (``tree_balance.rst``)
     - clock tree, hook only
     - not timed (core_clk 278.0 to 337.8 at SS, estimated)
     - 
     - not run
     - not run
     - not run
     -
   * - cts-q3
     - as cts-q2 with two delay buffers, the hook of ``277b956``
       (``tree_balance.rst``)
     - clock tree, hook only
     - not timed (core_clk 288.3 to 338.0 at SS, estimated)
     - 
     - not run
     - not run
     - not run
     -
   * - eco-t1
     - ``flow/eco_hold.tcl`` of ``597dd0f`` alone on run-17's routed
       database (``tree_balance.rst``)
     - post-route ECO, stopped in its detailed route
     - -6.8 to +10.1 on the flow's extraction
     - 0
     - -32.7 on scan_out under the flow's budget, unchanged
     - 
     - stopped: the standalone session rerouted every net (1.7 million
       violations at 30% of the first iteration, 44 GB)
     -
   * - run-18
     - main from a clean clone at ``277b956`` (sign-off at ``5854173``,
       which changes only ``signoff/pending``; ``tree_balance.rst``)
     - GDS
     - +0.7 at global route, -19.1 at the routed extraction and +10.8
       after the post-route sizing; +5.0 at sign-off
     - 0 after each repair and at sign-off
     - -50.7 at FF after the tree (bound), -26.1 at global route (bound),
       both on scan_out under the flow's budget; +6.2 at sign-off
     - 0
     - 0 after 7 iterations, and 0 after the post-route ECO
     - 27,213 at placement (56.1%, the same placement as run-17),
       27,727 routed (57.2%)
   * - run-19
     - run-18's databases through global route, then the route stage with
       the hook of ``b68ba8f``, the final ECO of ``5ecf9e0`` and sign-off
       at ``5ecf9e0`` (``slew_repeater.rst``)
     - GDS
     - -19.1 at the routed extraction, +10.2 after the post-route sizing,
       -8.5 on the final extraction and at a sign-off run of slack alone,
       +15.8 after the final threshold swaps; +15.8 at sign-off
     - 0 after each repair and at sign-off
     - -32.0 on scan_out under the flow's budget; +6.3 at sign-off
     - 0
     - 0 after 7 iterations, and 0 after the post-route ECO
     - 27,213 at placement (56.1%), 27,728 routed (57.2%)
   * - run-20
     - one ``make signoff`` of ``c4da9fa`` from a clean clone; hand-off
       views by ``make handoff`` at ``c570b41`` (``handoff_views.rst``);
       release 1.2 is ``e55c9b6``
     - GDS and hand-off views
     - the same final DEF and netlist as run-19: -19.1 at the routed
       extraction, -8.5 on the final extraction, +15.8 after the final
       threshold swaps; +15.8 at sign-off
     - 0 after each repair and at sign-off
     - -32.0 on scan_out under the flow's budget; +6.3 at sign-off
     - 0
     - 38,468 to 0 after 7 iterations, and 0 after the post-route ECO
     - 27,213 at placement (56.1%), 27,728 routed (57.2%)
   * - t21
     - trial of ``3c89114``'s scan tail latch, constraints and 10 ps hold
       margin from a clean build folder (``hold_repair.rst``)
     - global route
     - +0.7 at global route after its setup repair
     - 0 at global route
     - +10.0 at FF after the tree and at global route, both repairs ended
       at the margin (871 and 385 buffers logged, 1,336 placed)
     - 0
     - not run
     - 27,700.7 at global route (96,424 cells, 14,358.1 of standard cells)
   * - run-21
     - one ``make signoff`` of ``fa0ba21`` from a clean clone
       (``hold_repair.rst``); not signed off (routing, slack, electrical)
     - GDS
     - +0.7 at global route, -23.8 at the routed extraction, +10.2 after
       the post-route sizing, -11.1 on the final extraction, +19.4 after
       the final ECO; +19.4 at sign-off
     - 0 after each repair and at sign-off
     - every repair ended at its margin (10 ps, 10 ps, 8 ps); -8.0 at FF
       at sign-off on one endpoint
     - 0
     - 38,113 to 1 after 30 iterations, 1 after the post-route ECO
     - 27,704.3 routed (57.2%; 96,452 cells, 14,361.8 of standard cells)
   * - t22
     - trial of core_clk's trunk on M6 and M7 (``MIN_CLK_ROUTING_LAYER``),
       global route stage from run-21's ``4_cts.odb`` (``hold_repair.rst``)
     - global route
     - +0.2 at global route after its setup repair
     - not recorded
     - 295 hold buffers at global route, ended at the 10 ps margin
     - 0
     - not run
     - not recorded
   * - t23
     - as t22, with the notch's last tracks obstructed (``c1ca195``'s
       floorplan obstructions added before global routing)
     - global route
     - +0.2 at global route after its setup repair
     - not recorded
     - 244 hold buffers at global route, ended at the 10 ps margin
     - 0
     - not run
     - not recorded
   * - grt0
     - pin access and one ``global_route`` call on t22's database, to read
       the trunk's layers before any repair
     - global route (first call)
     - not run
     - not run
     - not run
     - 0
     - not run
     - not recorded
   * - run-22
     - ``make signoff`` in a clean clone of ``c1ca195``, its route stage and
       every stage after it again at ``e60ec40`` (``hold_repair.rst``); sign-off
       not ended
     - GDS
     - +10.1 after the post-route sizing (estimate), -4.4 on round 2's
       extraction, +18.6 after the final ECO; +18.6 at sign-off
     - 0 at sign-off
     - 899, 232, 27 and 1 buffers logged, none at its bound; +8.1 at FF at
       sign-off
     - 0
     - 38,306 to 0 after 8 iterations; 0 after each post-route ECO round
     - 96,245 cells in the final netlist
   * - run-23
     - ``make signoff SIGNOFF_JOBS=5`` in a clean clone of ``bc7121b``, report
       scripts at ``10640de`` (``gray_bus_ocv.rst``); sign-off not ended
     - GDS
     - -4.4 on round 2's extraction, +18.6 after the final ECO, as run-22
     - not recorded
     - 27 and 1 buffers after routing, as run-22; Gray bus spread 98.2 ps
       at SS and 50.1 ps at FF
     - 0
     - 38,306 to 0 in the main route, 0 after each post-route ECO round
     - not recorded
   * - eco2
     - the post-route ECO's second round alone on run-21's routed
       database, standalone (``hold_repair.rst``)
     - detailed route
     - -11.1 before the round
     - not recorded
     - -8.0 to +8.0 at FF on the estimate, three buffers
     - 0
     - 18 after 30 iterations (first attempt, with the extraction in the
       session, stopped at 2.8 million)
     - not recorded

RTL freeze is declared at the RTL of ``4151aab`` after run-7, with the
outline given in the implementation notes (section Outline).

Records: ``crc_parity_tree.rst`` (place-0 and place-1),
``trial_synthesis.rst`` (cell counts and the deskew depth),
``trial_place.rst`` (place-2 and place-3), ``first_pass.rst`` (place-4
and run-5), ``clock_trunk.rst`` (the tree trials cts-a to cts-d and
run-7), ``first_route.rst`` (run-7c's detailed route, the lane spread,
run-8 and run-9), ``lane_legalization.rst`` (the legalizer's packing of
run-9's lanes and its fix), ``second_route.rst`` (run-10, run-11 and run-12p),
``clock_insertion.rst`` (the tree trials cts-t1 to cts-t3 on run-13's
placement), ``third_route.rst`` (run-13's detailed route and sign-off, and run-13b),
``scan_clock.rst`` (the scan_clk tree and scan_mode buffers, scan-t1),
``rtl_check.rst`` (the rtl check stage by stage, rtl-a) and
``clean_run.rst`` (run-16, the tree trial cts-t4 and the scan input
budget trial cts-s1) ``release_run.rst`` (run-17, release 1.0, and the tree trial cts-q1) and
``tree_balance.rst`` (run-18, the tree trials cts-q2 and cts-q3 and the
ECO trial eco-t1), ``slew_repeater.rst`` (run-19 and its final ECO),
``handoff_views.rst`` (run-20 and the hand-off views of release 1.2) and
``hold_repair.rst`` (the hold census of run-20, trial t21, the recovery
trials, run-21, the trials t22, t23, grt0 and eco2, and run-22) and
``gray_bus_ocv.rst`` (the Gray bus report with early and late readings, its
cases, and run-23).

``layout_final.png`` is generated by ``scripts/gds_picture.py`` from
run-19's GDS (routing layers M1 to M7, one stippled colour each).
``floorplan.png`` and ``floorplan_small.png`` are generated by ``make
floorplan-picture`` (``scripts/layout_dump.tcl`` and
``scripts/floorplan_picture.py``) from run-18's tree-stage database (which
run-19 shares), with
the lane regions read from its floorplan database.
``layout_placed.png`` is generated: ``scripts/layout_dump.tcl`` dumps
run-7's database after the clock trunks and their repair (``4_cts.odb``) and
``scripts/layout_picture.py`` draws it (lane cells in colour, found by
name once the regions are released, other cells grey, macros blue with their pin
edge in yellow, the PHY's quarter in light grey).
