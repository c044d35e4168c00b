Gwadar-D2DX implementation
==========================

``d2dx_port`` is implemented flat on ASAP7 in OpenROAD-flow-scripts, with
the project's Tcl hooks in ``flow/`` and the constraints in
``constraints/``. This document gives the floorplan, the power grid, the
clocking and the main sizes and margins, and how each was derived. Figures
that come from a run name it; the runs are in ``runs/``.

Outline
-------

The block's bounding box is 319.68 x 211.68 um, about 1.5 to 1, on a
2.16 um grid that is common to the rows (0.27 um), the sites (0.054 um)
and the M4 and M5 tracks (0.048 um). The core is inset by 2.16 um. The
PHY's clock and calibration macro holds the south-east quarter, so the
usable core is L-shaped with an area of 48,476 um2.

The size follows from the first placed runs. Cells, taps and macros take
24,257 um2 after detailed placement (place-2), of which the 16 macros are
13,343 um2. At the planned starting utilization of 52%, that area needs
46,650 um2 of L-shaped core. The outline gives 48,476 um2, or 50.0%, and
leaves room for the tree, hold buffers and scan that later stages add.
Synthesis of the frozen RTL gives 24,699 um2 of cells and macros, 50.9% of
the L-shaped core. The outline is fixed from RTL freeze on.

.. list-table::
   :header-rows: 1

   * - Outline
     - Corners (um)
   * - Die bounding box
     - (0, 0) to (319.68, 211.68)
   * - L-shaped core
     - (2.16, 2.16), (157.68, 2.16), (157.68, 108.00), (317.52, 108.00),
       (317.52, 209.52), (2.16, 209.52)
   * - PHY quarter (notch)
     - (159.84, 0) to (319.68, 105.84)

The south-east quarter is cut from the rows and carries a placement
blockage and routing obstructions on all ten routing layers, so that no
cell, wire or supply strap enters it.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - South, west half
     - Lanes 0 to 11, west to east, at a 12 um pitch. Each lane's group
       holds rx_clk[k], rx_valid[k], its 16 rx_data bits, its 16 tx_data
       bits and tx_valid[k].
   * - Notch west side
     - Lanes 12 to 15, south to north, above the south lane band. These
       pins lie on the inner edge x = 159.84 um and are placed by script.
   * - Notch corner
     - tx_clk, rx_rst_n and tx_rst_n
   * - North
     - Test pins (scan_*) at the west end, then AXI4-Lite, cfg_irq,
       cfg_clk, cfg_rst_n, core_clk and core_rst_n

Macros
------

Every fakeram has its pins on its west edge on M4, so a macro is placed R0
(pins west) or MY (pins east) to face its logic, and never rotated.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Reason
   * - Replay buffer, four 256x128
     - Two facing pairs at y = 108 um, centre-west above the lane band
     - The replay read feeds the builder and its stripe register, which
       sit between the lane band and the macros. Each pair faces a shared
       channel.
   * - Script, two 256x64
     - A stack two high at the west edge, north-west
     - Near the configuration block and the AXI pins; the script entry
       reaches the builder once per flit.
   * - Capture, eight 256x64 and two 256x32
     - Stacks two macros high above the notch, in facing pairs around
       shared channels, each bank in its own stacks, the two 256x32 as one
       stack facing the hub
     - Five 42 um macros in one column would be 210 um tall in a 212 um
       block. The hub's destripe register feeds every stack.

Stacked macros are 43.2 um apart so that both stay on the row grid. The
narrowest channel in front of a macro's pins is 10.93 um, enough for
about five hold buffers on each input.

Regions
-------

Each lane has an inclusive region directly behind its pins that holds its
receive front end, its transmit FIFO and the synchronizers of its four
Gray buses. Lane logic is found by instance name (``gen_lane[k].``) and,
for unnamed gates, by loads that all lie in one lane. The regions are
sized for ``LANE_DENSITY`` (0.60 of the region area). Lanes 12 to 15 stand
in a column up the notch's west side, one above the other, beside their
pins. The column starts above a square at the notch's foot (32 rows) that
is kept free for the tx_clk root and the PHY reset buffers. Lanes 0 to 11
share the south band west of the column, each as wide as the band allows
(9.3 um in run-5) and as deep as its logic needs (111.5 um with scan
flops). Their pins are spaced to fit the region's width.

This OpenROAD's global placer stops on regions (GPL-0305), so the regions
are held back from global placement and restored afterwards, and each
lane's cells are then spread evenly over its region. Along the region's
long side a cell goes by the area of the cells ahead of it in that
direction, and across it by its rank within a slab of about 20 cells.
Ranking x and y alone kept each lane's diagonal from global placement and
left the lanes' logic packed at the top of the band. During global
placement a blockage also covers the top 25 um of the band
(``LANE_TOP_KEEPOUT``), since the placer otherwise puts the transmit
builder there, between the replay macros and the lanes' FIFOs, on top of
the lanes' own cells. Without it the top of lanes 4 to 7 stood at up to
101% of its area in cells, and that patch held every router marker that
run-10 could not clear (``runs/second_route.rst``).

The regions are released before detailed placement, once every lane
cell stands evenly over its region, and each cell is then legalized near
its place. With the regions kept, the legalizer places a group cell by
cell, and when one cell finds no site it unplaces the whole group and
packs it into the corners of its region. In run-9 that left lanes 3 to 10
and 15 at up to 103% of the area at both ends of their regions and under
52% in between (``runs/lane_legalization.rst``). Released, the lanes stay
at about 60% and the legalized wire length is 18% shorter. The lanes'
clock trees and repair buffers are then free to stand among their cells.

Scan
----

After the floorplan every DFFHQN flop is rebuilt as the SDFH of its Vt,
with SE on ``scan_en`` (``flow/scan_swap.tcl``). The 38 reset synchronizer
flops have asynchronous resets, which no ASAP7 scan flop has, and stay
plain. Shift mode bypasses them.

After global placement ``flow/scan_stitch.tcl`` builds 16 chains. Chain k
takes every flop of lane k's region and of rx_clk[k], and a share of the
remaining flops by location, so that the chains are equal in length. In a
chain the flops run by clock (cfg_clk, core_clk, tx_clk, rx_clk[k]), each
clock's flops in a serpentine, with a lockup latch (DLLx1) clocked by the
launching clock at every change of clock. A synchronizer's second stage
follows its first, and no chain ends on a first stage. Each chain ends in
a latch of the same kind beside its tail flop, clocked with it, which
drives ``scan_out``. The tail flops are lane flops, whose scan_clk
arrival is early against the mean over every register that the tester's
budget counts from, so without the latch ``scan_out`` missed hold in shift
(run-13, -63 ps at ``scan_out[1]``), and the flow's repair of one mode
could only cover it with a larger hold budget on the port, which it spent
buffers on without mending (run-19, ``scan_out[5]``). The latch changes
``scan_out`` half a scan_clk period after the edge that shifts the tail. The chain file
``scan_chains.txt`` beside the database lists every element.

The flow buffers ports before global placement, when the scan inputs
still have no load, so the stitch puts a BUFx2 beside each scan port that
has no buffer. Without it the first flop's SI pin sat on the port net,
and hold repair after the tree could not mend that path.

The specification fixes 16 scan ports and asks for chains balanced to
within one flop. With 17,264 scan flops the 16 chains hold 1,079 flops
each. An early estimate of at most 1,000 flops a chain assumed about
16,000 flops in all.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
   * - M1, M2
     - Rails on every row
   * - M5
     - 0.12 um wide, 5.4 um pitch, across the core and over the macros,
       whose M4 supply bars they cross
   * - M6
     - 0.288 um wide, 5.4 um pitch
   * - M7
     - 0.544 um wide, 21.6 um pitch
   * - M8, M9
     - 1.6 um wide, 21.6 um pitch; the block's supply pins

Vias from M6 to M7 use a cut pitch of 0.078 um and from M8 to M9 0.114 um,
to keep the cut spacing rules. The grid stays out of the notch.

The macro grids' halo is half a row smaller than the rows' halo. Macros
stand on the 2.16 um grid, so the rail on the lower edge of the rows' halo
is always a VSS rail, and pdngen leaves out every M2 to M5 stack that
touches a halo. With equal halos, run-9 lost 38 stacks on those rails and
its sign-off read 3.85% of drop on VSS against 1.94% on VDD.

Static IR drop is held to 3% per rail at SS with 4, 2.5 and 1.5 mW for each
256x128, 256x64 and 256x32 macro. Those figures are each macro's whole
power, so the flow and sign-off read run-time copies of the fakeram Liberty
files with their power groups removed (``scripts/make_fakeram_libs.py``,
into ``build/fakeram``).

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Root
     - Sinks
     - Plan
   * - core_clk
     - North edge
     - Hub, lanes' core side, memories
     - Tree from the north edge; 80 ps skew, 350 ps insertion
   * - cfg_clk
     - North edge
     - Configuration block
     - Balanced with core_clk
   * - rx_clk[k]
     - Lane k's pins
     - Input register and elastic buffer write side of lane k
     - One small tree inside the lane's region; 80 ps skew, 350 ps
       insertion
   * - tx_clk
     - Notch corner
     - Every lane's FIFO read side and output register
     - Tree from the notch's foot over the lane band; 350 ps insertion

A clock mux at each of the 19 roots selects scan_clk in shift mode. The
tree hooks (``flow/cts_pre.tcl`` and ``flow/cts_post.tcl``) build the
core_clk, cfg_clk and tx_clk trees themselves, and the stock tree builder
builds only the 16 lane trees.

* Each mux stands just inside its pin and drives one buffer beside it. The
  stock tree builder moves a cell that drives a tree to the middle of its
  loads, which in run-5 put the core_clk mux 120 um south of its pin behind
  an unbuffered wire (200 ps before the first tree buffer at SS). The
  three tree muxes are swapped from RVT to SLVT.
* The core_clk tree runs from the pin's buffer through a repeater to the
  middle of the sinks. From there the sinks are split into four groups of
  equal count, each of those into four, those into four again and those
  into eight, each cut at the median across the group's longer side. A
  leaf buffer stands at the centroid of its registers and every other
  buffer midway across the centres of its groups, so that its wires to
  them are about equally long (at the centroid, one quarter of the sinks
  came about 20 ps behind the others, cts-t4). Each of the 512 leaf groups
  holds about 22 registers, and every register is seven buffers behind
  the mux.
* A leaf group whose registers span more than 20 um (width plus height)
  is split in two on the same branch, at its widest gap when that gap is a
  third of the span or more, else at the median. A register then standing
  more than 10 um from its leaf buffer goes to a nearer leaf at most half
  as far away. The median cuts had left a few registers 22 to 32 um from
  their leaf buffer in run-16, and the worst clock pin slew at TT (71.7 ps
  against 60 ps) was there. On run-16's placement the split gives core_clk
  562 leaves and brings the farthest register within 13.1 um of its leaf.
  The same applies to the cfg_clk and tx_clk trees. Both halves of a
  split group hang on the branch above, so only the widest group of each
  branch may split, and a branch drives eight or nine leaves. In run-17,
  which split every wide group, 20 of the 64 third-level branches drove 9
  to 14 leaves, whose last stage took up to 59 ps on the extracted route
  against 26 ps with eight, and core_clk's insertion rose to 363.8 ps at
  SS. With one split a branch, run-18 reads 344.9 ps.
* cfg_clk has the same kind of tree with levels of four and four, behind
  a chain of ten BUFx4f beside its mux that puts its registers among
  core_clk's. The chain is SLVT like the trees. An LVT chain matched at SS
  ran ahead of core_clk at FF, because cells speed up more than the
  tree's wires.
* tx_clk has the same kind of tree from the notch's foot, with levels of
  four and eight.
* rx_clk[k] gets one stock tree below its lane's mux.
* scan_clk has a small tree of its own. A buffer beside its pin drives one
  buffer midway between the cfg_clk and core_clk muxes and, through a
  repeater, a tree of four branches over the lane and tx_clk muxes. The
  midway buffer gives the two north muxes the same scan_clk arrival, so in
  shift cfg_clk and core_clk keep the balance that they have from their
  own pins in func. Each lane mux is first moved to the middle of its
  registers, where the stock tree builder would put it, so that the
  branches reach it in its final place.
* scan_mode follows the same branches in LVT buffers. The flow's
  constraints leave scan_mode free, so repair buffers its other nets, the
  reset synchronizers' bypass among them, as ordinary data nets.
* Every tree cell of the three hand-built trees is SLVT. At SS an SLVT
  buffer was about a fifth faster than the LVT one on the same net, and the
  trees are about 700 cells, well inside the SLVT share.
* Every macro clock pin has a buffer of its own beside the pin, because a
  pin loads 25 fF and one tree buffer on a stack of three capture macros
  delivered their clock 190 ps late (cts-a). The replay macros' buffers
  hang on the nearest tree buffer two levels above the leaves. A capture
  or script bank's buffers hang on one driver beside the bank's clock
  gate. Gate, driver and pin buffer take 110 to 150 ps at SS, so each gate
  is fed from the repeater, through three buffers beside the repeater and
  one beside the gate. The two extra buffers put the gated macros about
  30 ps later, among the registers. Without them capture bank 0's gate,
  which the placer sets beside ``u_capture.u_tag_b0``, clocked that macro
  108.6 ps before the latest register at SS (run-17; run-18 with them:
  280.3 ps, against 344.9 ps).
* Tree wires are estimated with M5's resistance, and clock nets route on
  M4 to M7.
* After the tree, the constraints are read again, so that port budgets
  follow the mean clock arrival. Setup is then repaired, then hold (with a
  10 ps margin), at placement parasitics. Hold repair may use the HB
  delay cells, which the platform's don't-use list otherwise bars with
  every weak cell, because the chain heads behind scan_in need about
  100 ps under the flow's scan_in budget. It is bounded at 1% of the
  instances in buffers, and the stage goes on when the bound is
  reached. In run-9 it mended the rest with about 450 buffers and then
  kept adding one at each iteration on scan inputs into cfg_clk flops that
  it could not mend, and up to run-20 it reached the bound after the tree
  and at global route with a 15 ps margin.

The hold margins are set from measured differences. On run-20's final
database, endpoints that the placement estimate put at 10 to 15 ps read at
most 7.5 ps lower with sign-off's extraction (2.8 ps at the 1st
percentile), and the global route estimate's tail was shorter still (4.1 ps
at the 1st percentile over endpoints under 50 ps). So the tree stage and
global route repair hold to 10 ps, and the post-route ECO repairs what is
left to 8 ps on the routed extraction, which sign-off's matches, to keep
sign-off's worst hold at FF above run-19's +6.3 ps. With 15 ps before
routing, about 4,000 scan inputs that sign-off passed with 10 ps or more
stayed under the margin.

The earlier trunk, halved five times to 32 taps with a stock tree below
each, put twelve buffers between the core_clk mux and a register, and the
clock gates' taps got a register tree one level deeper than the rest
(``runs/clock_insertion.rst``).

Timing margins
--------------

Every path is timed at SS (0.63 V, 100 C) with 5% OCV derates on cells
and nets, early and late, and 10% on the fakeram instances, which have a
typical view only (fakeram clock-to-output about 240 ps with the derate).
Setup uncertainty is 3% of each period (28.2 ps on core_clk) and hold
uncertainty 10 ps. One core_clk stage therefore has about 860 ps for
clock-to-output, logic, wire and setup. The 64 Gray buses and the elastic
buffer and FIFO words read across clocks are bounded by
``set_max_delay -ignore_clock_latency 600`` with ``set_false_path -hold``.
The bound on the words is 600 ps rather than one reading period, because
the specification's limit caps every maximum delay at 600 ps. The
asynchronous resets have the same bound to each first synchronizer stage.

Flow settings
-------------

Synthesis maps at the slow corner with LVT, RVT and SLVT cells and no
adder map. ``DFFHQx4`` is left out so that every flop has a scan twin
later. Every OpenROAD stage loads the slow and fast corners with the
macros' views in both. Signals route on M2 to M7. The flow reads
``constraints/flow.sdc``, which is the func constraints with scan_en and
scan_mode left free, so that scan paths are repaired on their functional
clocks and the nets that scan_mode drives are buffered like any other. It
also gives scan_in a hold budget 50 ps larger than func's, because in
shift it counts from the mean scan_clk arrival over every register and the
flow repairs one mode only. scan_out needs no such budget, since its tail
latch holds it. func's setup budget on scan_in stays, so the hold delay that
repair adds on the chain heads must fit under it. The stock metrics reports
are skipped, because with scan_en free they time every path from each
input without end. The thread count is pinned at 8 through the
clock tree and at 12 for routing and finishing. Detailed routing's memory
is set by the design more than by its threads: the router holds 4 GB
before its first iteration, about 17 GB a tenth of the way into it and 33
GB at its end, at 8 threads (34.2 GB peak) as at 12 (40.4 GB peak, run-13).
Fewer threads would free about 6 GB and cost about five minutes an
iteration, so routing keeps 12, and only jobs of a few GB (a report or a
single timing session) run beside it. Synthesis keeps each state machine's RTL
encoding (``-nofsm``), maps memories to flip-flops before it starts and
marks every flip-flop to be kept (``flow/synth_registers.tcl``), so that
every RTL register keeps a flip-flop of its name for the rtl check.
Without the mark, Yosys merges 158 flip-flops into others with the same
input (a Gray pointer's top bit and the binary one, lane 0's
``read_history`` for all 16 lanes) or drops them as constant. The rtl check
pairs those only by a register search that stops after 30 minutes of
wall-clock time, and in the full sign-off runs of run-13 and run-16, with
every other check beside it, the search stopped and the check failed.

Slew is repaired to 80% of the 320 ps limit (``SLEW_MARGIN``) at
placement and on the global route. In run-16, repaired to the limit
itself, routes came out longer than their global routes and 201 pins
ended between 320 and 376 ps at SS.

The AXI inputs get 60 ps more hold in the flow's constraints than in
func, for the same reason as the scan ports: in shift they count from the
mean scan_clk arrival, about 50 ps after the mean cfg_clk arrival, and
seven of them missed shift hold at FF by up to 4.3 ps in run-16.

Timing and slew are repaired again on the global route's parasitics.
Hold repair there, as after the tree, is bounded by a buffer count
(0.5% and 1% of the instances), because on a few scan inputs it adds a
buffer at every iteration without moving the endpoint. After detailed
routing, ``flow/eco_hold.tcl`` extracts the routed parasitics, repairs
setup by sizing alone, with the larger SDFH cells freed so that a scan
flop can be sized for its load, then repairs hold once more with a 5 ps
margin, with every cell that it does not change locked, and routes the
nets of the new and resized cells. An incremental global route is opened
before the first change, because the global router's callbacks crash on
a resize made before it.

The same step mends slew on the routed extraction. It first sizes the
driver of each net over the limit to a cell of the same function with at
least twice the drive. A net that still reads above 80% of its limit then
gets a BUFx4f for its far loads (those beyond half the farthest load's
distance), placed halfway to their centre, or at the nearest row on that
line where halfway falls on a macro. In run-19 four nets got one, the
longest with its loads 118 um from the driver.

The routing of the changed nets costs some setup slack (18.7 ps on the
worst path in run-19), so ``make final`` ends with a final ECO on the
finished database. It reads the final extraction, first swaps logic
cells off the clock to a higher threshold where setup allows (OpenROAD's
power recovery, with its size changes and every flop, latch and clock
cell taken back), then swaps thresholds down on paths within 18 ps of
setup (``flow/eco_final.tcl``). A recovery swap whose driver then puts a
net over its slew limit is taken back, since the recovery checks no slew,
and the recovery is taken back whole if the worst setup or hold falls. The ECO makes the swaps
on the database alone (``flow/eco_final_apply.py``), because in the
timer's session the global router destroyed the wires of each swapped
cell's nets. A swap keeps the footprint, so no routing follows. The DEF
and netlist are then written again and the GDS streamed again.

Before global routing, ``flow/global_route_pre.tcl`` takes the tree's
non-default rules off its root nets. The router, when its iterations end
with overflow, drops those rules one net at a time and repeats all its
iterations for each net, which is why run-5's and run-7's global routing
did not end. Global routing takes 10 iterations and goes on with any
overflow that is left. Detailed routing stops at 30 iterations, and no
antenna repair follows it, since the kit has no antenna rules. The
flow gives ``-allow_congestion`` to its first global route only. Its
incremental route after power recovery then stops on the same overflow,
and ``repair_antennas`` clears the setting, so ``flow/allow_congestion.tcl``
adds the flag to both commands in global and detailed routing.
