Run-19: slew repeaters and threshold swaps on the final database
==================================================================

Release 1.1 is commit ``2e87796``, whose documents carry this run.

Run-18 left one sign-off miss: six far loads of net ``_037456_`` read
347.0 ps of slew at SS against 320 ps, because its driver stood 103 to
115 um from them. Sizing the driver had been the second attempt, after a
20% slew margin at placement and global route. The third is a repeater.

Change
------

The post-route ECO (``flow/eco_hold.tcl``) sizes the drivers of nets over
the slew limit as before. A net that still reads above 80% of its limit
afterwards gets a BUFx4f of the driver's threshold flavour for the loads
that lie more than half the farthest load's distance from the driver
(``ccc16b0``). The repeater goes halfway between the driver and the
centre of those loads. Where that point is not on a row, it moves along
the same line to the nearest row (``b68ba8f``): for ``_037456_`` halfway
fell on the west edge of replay macro ``u_ram_b1_lo``. A session on
run-18's routed database placed the repeater at (101.0, 173.5) um, and
legalization moved it to (107.0, 167.1) um with ``check_placement``
clean.

How run-19 was run
------------------

Run-19 took run-18's build folder through global route, copied with a
fresh clone of main. The flow inputs of those stages have not changed
since run-18 ran at ``277b956``: between it and ``ba5882f`` only
``flow/eco_hold.tcl`` and documents differ, so the databases are run-18's
(a clean clone, placement bit-identical to run-17's). The route stage, the
finish and the GDS ran through OpenROAD-flow-scripts' own targets at 12
threads, with the hook of ``b68ba8f``. Sign-off and the project's own
checks then ran with ``make signoff``'s commands at ``5ecf9e0``, the
commit of the final ECO that ran.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Detailed route
     - 38,468, 5,964, 4,928, 250, 18, 1 and 0 violations in seven
       iterations
   * - Post-route ECO, slew
     - 6 drivers sized (five BUFx2 to BUFx4, one AO221x1 to AO221x2);
       4 nets buffered (table below)
   * - Post-route ECO, timing
     - setup -19.1 ps to +10.2 ps on the flow's extraction (51 cells
       resized, 7 pin swaps); 3 hold buffers; 160 nets routed again,
       2,111 to 0 violations in six iterations
   * - Route stage
     - 107.5 min, 42.1 GB peak at 12 threads

.. list-table::
   :header-rows: 1

   * - Net
     - Slew after sizing (ps, SS)
     - Loads buffered
     - Farthest load (um)
     - Repeater, legalized (um)
   * - ``_037456_``
     - 352.3
     - 6 of 7
     - 117.7
     - ``eco_slew_0``, (107.0, 167.1)
   * - ``_037563_``
     - 323.4
     - 4 of 10
     - 60.2
     - ``eco_slew_1``, (57.7, 158.0)
   * - ``_037594_``
     - 298.4
     - 4 of 10
     - 60.5
     - ``eco_slew_2``, (57.9, 135.0)
   * - ``_037601_``
     - 275.4
     - 4 of 10
     - 56.8
     - ``eco_slew_3``, (101.4, 132.3)

Setup after the route
---------------------

A sign-off run of the slack and electrical checks alone on the routed
result (``--only slack,electrical``, 714 s) read::

   FAIL  electrical   13 of 14 items passed, 714 s
           fail pending/*: nothing fails under the pending row d2dx_port:electrical: remove the row
   FAIL  slack        38 of 39 items passed, 716 s
           fail setup/func/SS: -0.008504 ns (at least 0), u_tx_path.u_pipeline.beat_d[191]$_DFF_P_/QN to u_tx_path.u_pipeline.lane_write_word[14]$_SDFF_PP0_/D; 1 of 36284 endpoints miss

So every pin met its slew limit, and the electrical pending row was
removed. Setup missed by 8.5 ps on one endpoint. The post-route ECO
repairs setup on its own extraction before it routes the nets of the cells
that it changed. It ended at +10.2 ps there, and the route of those nets
then cost 18.7 ps on this path, against 5.8 ps in run-18. The flow's
final extraction (``6_final.spef``) read the same -8.5 ps as sign-off.

Final ECO
---------

A threshold swap keeps a cell's footprint and pins, so it needs no new
routing. ``make final`` now ends with a final ECO on ``6_final.odb``
after the finish, then streams the GDS again:

#. ``flow/eco_final.tcl`` reads the final extraction at both corners and
   runs ``repair_timing -setup -sequence vt_swap`` to a 15 ps margin. It
   stops if a cell changes footprint or a hold violation is added, and
   writes the list of swaps.
#. ``flow/eco_final_apply.py`` makes the listed swaps on the database
   with odb alone and stops if the count of routed nets without wires
   changes. On a list with a master of another size and on a list with
   an unparsed line it fails, as it must.
#. ``flow/eco_final_views.tcl`` writes the DEF and netlist as the final
   report does.

The split into three sessions came from three failures on run-19's final
database. Swapping in the timer's session crashed in the global router's
callback (``grt::GRouteDbCbk::instItermsDirty``). With an incremental
global route opened first the swaps went through, but the router then
destroyed the detailed wires of the 85 nets of the 35 swapped cells.
Sign-off's lvs check found them open (85 of 98,201 nets) and that
sign-off run was stopped. The stage's own count of nets without wires
then found the same 85 with and without closing the incremental route.
Swaps made by odb alone keep every wire.

The final ECO swapped 35 cells to SLVT and took the flow's extraction from
-8.5 ps to +15.8 ps. Hold under the flow's SDC kept its 13 violating
endpoints and its worst slack (-32.0 ps). The flow's SDC gives scan_out
the shift mode's hold budget, and its misses there are the ones that
hold repair stops on after the tree.

Sign-off
--------

``signoff run signoff/d2dx_port.toml --record -j 5`` on the final
database (4,362 s)::

   PASS  electrical   13 of 13 items passed, 1526 s
   PASS  slack        39 of 39 items passed, 1531 s
   PASS  clocks       64 of 64 items passed, 4362 s
   SIGNOFF PASS d2dx_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run-18
     - Run-19
   * - Setup slack func SS (ps)
     - +5.0
     - +15.8
   * - Setup slack TT / FF (ps)
     - +134.7 / +201.7
     - +139.8 / +201.6
   * - Hold slack, worst of func and shift (ps)
     - +6.2 (FF)
     - +6.3 (FF)
   * - Pins over the slew limit
     - 6 at every corner, worst 347.0 ps at SS
     - none, worst 310.8 ps at SS
   * - Clock pin slew at TT (ps)
     - 34.0
     - 34.0
   * - Static IR drop VDD / VSS
     - 2.14% / 2.18%
     - 2.14% / 2.19%
   * - Power at TT (mW)
     - 100.4
     - 100.4
   * - Standard cell area (um2)
     - 14,385
     - 14,385
   * - SLVT share
     - 8.71% of 96,778 cells
     - 8.73% of 96,782 cells
   * - Wire length (um)
     - 982,355
     - 982,254
   * - core_clk insertion / skew at SS (ps)
     - 344.9 / 65.0
     - 345.4 / 65.5

The project's own checks in the same recipe passed (exit 0): the scan
shift simulation (16 chains, 17,422 flops), the four-state simulation
after reset and its bad input, the four-state scan flush (every scan_out
bit known and toggling after 1,089 shifts from power-up, and unknown on
14 chains after 1,088, as it must be), SLVT share, utilization (56.1% at
placement, 57.2% routed), the Gray bus report (64 of 64 buses, worst
215.3 ps launch and 96.8 ps spread at SS), the clock tree report at SS
and FF (core_clk 345.4 ps and 65.5 ps at SS, 257.5 ps and 74.8 ps at FF),
the script memory port proof and each check's bad input.

``make handoff`` and ``make check-handoff`` built and read back every view
from run-19's final database with this sign-off run's SPEF (exit 0). The
models' latest clock-to-output is within 1.8 ps of the block at every
corner in both modes; their output hold is optimistic by up to 286.4 ps
(``s_axi_arready``, func at SS), as in run-18.

The final ECO ran by its recipe's commands on run-19's finished
database. Make's own target for it, run afterwards on a copy of the
database from before the final ECO, chose the same 35 swaps and wrote a
byte-identical DEF and netlist.

Not run: a single ``make signoff`` from a clean checkout of ``5ecf9e0``.
