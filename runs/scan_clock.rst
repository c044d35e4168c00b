Scan clock distribution (scan-t1)
=================================

Run-13's sign-off found two faults in shift mode around the clock muxes.
Hold at FF missed by up to 48.0 ps on 335 functional D inputs between
cfg_clk and core_clk registers, and 451 pins were over the slew limit at
SS, the worst at the scan_mode (B2) inputs of the lane clock muxes::

    fail slew/shift/SS: 451 pins over; worst gen_lane[3].u_rx_clk_mux.u_cell/B2 1.992 ns (at most 0.32)

Scan-t1 reruns only the clock tree stage (``do-4_1_cts do-4_cts``, 4
threads) on run-15's placement, against run-15's own ``4_cts.odb`` as the
baseline. Both are timed in one session each for func and shift, at SS and
FF, with placement parasitics, clock wires estimated on M5 and the mode's
SDC read after ``clock_tree_built``.

Cause
-----

func has no scan_clk, so placement repair buffered it as a data net. One
buffer near the pin drove both north muxes, and the core_clk mux stood 97
um further from it than the cfg_clk mux, so in shift scan_clk reached the
core_clk mux output 23.9 ps after the cfg_clk mux output at SS (21.8 ps at
FF). In func the two muxes see their own pins at the same time (27.7 ps
at SS), and the cfg_clk delay chain is sized against that. The lane and
tx_clk muxes hung on three long nets in a chain and spread from 207 to
471 ps at SS.

scan_mode, which case analysis holds at 0 in func, is a constant net, and
repair never buffers a constant net. It ran from the north pin to all 19
muxes and their inverters unbuffered, at 2.76 ns of slew with placement
parasitics.

Fix
---

``flow/cts_pre.tcl`` removes the placement's buffers below scan_clk and
builds the net again: a buffer beside the pin, one buffer midway between
the cfg_clk and core_clk muxes, and a repeater to a tree of four branches
over the lane and tx_clk muxes. Each lane mux is moved beforehand to the
middle of its registers, where the stock tree builder puts it anyway, so
that the branches reach it in its final place. scan_mode gets the same
branches in LVT buffers and stays a data net.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (placement parasitics)
     - run-15 (before)
     - scan-t1
   * - scan_clk at the cfg_clk and core_clk mux outputs, SS (ps)
     - 136.8, 160.7
     - 118.1, 118.0
   * - Same, FF (ps)
     - 79.5, 101.3
     - 80.2, 80.1
   * - cfg_clk minus core_clk at the mux outputs, shift, SS and FF (ps)
     - -23.9, -21.8
     - +0.1, +0.1
   * - Same in func, from their own pins (ps)
     - 0.0, 0.0
     - 0.0, 0.0
   * - scan_clk at the lane and tx_clk mux outputs, SS (ps)
     - 207.2 to 471.2
     - 220.0 to 243.6
   * - Same, FF (ps)
     - 132.1 to 329.5
     - 152.2 to 169.8
   * - scan_clk slew at the mux inputs, worst, SS (ps)
     - 223.7
     - 34.4
   * - scan_clk slew at its buffers' inputs, worst, SS (ps)
     - 155.3
     - 85.3
   * - scan_mode slew, worst, SS (ps)
     - 2,761.2
     - 141.7 (78.1 at a mux)
   * - Pins over the slew limit, SS
     - 119
     - 47
   * - Shift hold at FF, cfg_clk to core_clk D inputs
     - -21.9 ps, 70 endpoints
     - +6.6 ps, none
   * - Shift hold at FF, every other endpoint
     - -15.5 ps, 10 scan inputs
     - -20.3 ps, 15 scan inputs
   * - Func setup at SS, hold at FF
     - +0.5 ps, -5.9 ps (9 scan inputs)
     - +0.5 ps, -5.9 ps (the same 9)
   * - Func hold at FF, cfg_clk to core_clk D inputs
     - +1.8 ps
     - +6.2 ps
   * - Func setup skew, cfg_clk and core_clk, SS (ps)
     - 94.0, 199.5
     - 94.0, 199.5
   * - Func latest register, cfg_clk and core_clk, SS (ps)
     - 343.8, 340.9
     - 338.4, 332.4

In func the trees are the same. The latest registers read 5 to 9 ps
earlier because the timer took the mux output's late slew from the slow
scan_clk input as well, although scan_mode holds that input off. The
early latencies, the setup skew and every slack are unchanged or better.

Every remaining shift hold miss is at a scan input (SI). Ten are common
to both runs. The five new ones are chain heads in the cfg_clk tree behind
scan_in (worst ``u_cfg.script_mem_wdata[6]``, -12.2 ps), and
``scan_in[0]`` into ``u_script.read_bank`` went from -15.5 to -20.3 ps at
FF. Their budget counts from the mean scan_clk arrival over all
registers, which moved about 30 ps earlier at FF (the data from
``scan_in[0]`` now arrives at 281.1 ps against 311.5 ps). The lane and
tx_clk muxes now get scan_clk up to 160 ps earlier and the core_clk mux
21 ps earlier, while the cfg_clk mux kept its arrival. The flow's SDC
gives scan_in a larger hold budget for this class, but the tree stage's
hold repair stopped at its buffer bound in both runs. The nine func misses
are the same scan inputs in both runs.

The 47 pins still over the slew limit are on the reset synchronizer
bypass, whose nets hang below an inverter of scan_mode and are constant in
func as well (worst 788.8 ps at ``_144177_/A1``). Repair skips them for the
same reason.

Unchecked
---------

Nothing was routed, extracted or timed at TT. The slews come from placement
parasitics at the worse of SS and FF; run-13's routed scan_mode read 1.99
ns against 2.76 ns here. The timing session did not apply shift.sdc's false
paths to the crossing registers' D inputs, so the shift figures above leave
those endpoints out by name (64 in run-15, none in scan-t1). Balance of the
cfg_clk and core_clk mux inputs rests on the two 49 um wires from the
midway buffer, which the router may not lay out alike.
