Clock insertion (cts-t1 to cts-t3)
==================================

Run-9's extracted clock tree report gave core_clk 561.5 ps of insertion
and 118.1 ps of skew at SS, and cfg_clk 513.3 ps, against the
specification's 350 and 80 ps. The trials below rerun only the clock tree
stage (``do-4_1_cts do-4_cts``) on run-13's placement (``3_place.odb`` of
the flow of ``1ac521d``), at 4 threads. Latencies are measured from the
clock port, by the clock tree report's method, at SS unless a row says FF,
with the SDC's 5% derate, on each run's ``4_cts.odb``.

Where the latency goes
----------------------

Run-13's own tree (trunk halved five times to 32 taps, a stock tree below
each tap) timed with the flow's clock wire estimate (M5) gave core_clk's
registers 412 to 498 ps and its macros 406 to 526 ps. The register at the
median, ``gen_lane[7].u_tx_lane.entry[5][12]`` at 424.9 ps, passed twelve
buffers after the mux:

.. list-table::
   :header-rows: 1

   * - Section
     - Cells
     - Cell delay (ps)
     - Wire (um, ps)
     - Arrival (ps)
   * - Port to mux output
     - AO22x2 (RVT)
     - 40.6
     - 3, 2.2
     - 42.8
   * - Pin to middle of the sinks
     - drive, repeater, trunk root (BUFx16f, BUFx16f, BUFx12f)
     - 107.1
     - 194, 35
     - 184.9
   * - Five halving levels
     - five BUFx12f, fanout 2, the last one fanout 1
     - 124.5
     - 158, 23
     - 332.4
   * - Stock tree below the tap
     - three BUFx12f, fanouts 2, 12 and 21
     - 83.9
     - 28, 9
     - 424.9

Cells took 356 ps of the 425, wires 69 ps. The tap buffer and the stock
tree's root buffer beside it drive one and two loads and took 39 ps
between them. The mux took 41 ps, a tenth of the total. The cfg_clk chain
of twelve BUFx4f took 228 ps of cfg_clk's 463 ps mean.

Skew had three sources:

* The three taps whose nets held a clock gate got a separate register tree
  from the stock builder, one level deeper. Their 1,066 registers were the
  latest, at 446 to 498 ps.
* The northern taps, at the end of the longest trunk branches (123 um and
  99 um at the first two levels), were 25 to 50 ps behind the southern
  ones.
* The capture macros sat behind gate, bank driver and pin buffer, 166 ps
  below their tap's output, and came at 502 to 526 ps.

Fix
---

``flow/cts_pre.tcl`` now builds the core_clk, cfg_clk and tx_clk trees
down to the registers and leaves only the lane trees to the stock
builder. Each level splits its group into groups of equal count, with a
buffer at each group's centre, so that every register has the same number
of buffers above it. The core_clk tree has levels of four, four, four and
eight, seven buffers from the mux to a register. The tree cells and the
three tree muxes are SLVT. The clock gates no longer share a net with
registers. Each is fed from the repeater through one buffer there and one
beside the gate, and the replay macros' pin buffers hang two levels above
the leaves. ``flow/cts_post.tcl`` lost the moves that joined the gates and
replay buffers to the taps.

Cts-t1 used levels of four, eight and sixteen (six buffers). Its northern
first-level nets ran 150 to 205 um with 8 to 10 loads, and the registers
below them came last (350.5 ps). Cts-t2 has one more level and shorter
nets. Setting the core_clk tree's buffer at the middle of its loads' span
instead of their centroid, tried on the tree alone, widened the spread
and was dropped.

Cts-t2 kept the cfg_clk delay chain in LVT (seven BUFx4f). It matched
core_clk at SS but ran about 35 ps ahead of it at FF, because the chain's
cells speed up more than the tree's wires, and its worst hold miss after
repair was a cfg_clk to core_clk path at FF::

    Startpoint: u_cfg.replay_timeout[3]$_SDFFE_PN0P_ (cfg_clk)
    Endpoint: u_tx_path.u_retry.timer_limit[3]$_SDFF_PP0_ (core_clk)
                   154.8  154.8   clock network delay (propagated)
                   229.3  229.3   clock network delay (propagated)
                          -15.3   slack (VIOLATED)

Cts-t3 has ten SLVT BUFx4f in the chain instead.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - run-13 (before)
     - cts-t1
     - cts-t2
     - cts-t3
   * - core_clk registers, SS (ps)
     - 412.4 to 497.8
     - 294.1 to 350.5
     - 300.9 to 347.8
     - 300.9 to 347.8
   * - core_clk macros, SS (ps)
     - 405.5 to 525.5
     - 272.1 to 319.4
     - 272.1 to 326.6
     - 272.1 to 326.6
   * - core_clk insertion and skew, SS (ps)
     - 525.5, 120.0
     - 350.5, 78.4
     - 347.8, 75.7
     - 347.8, 75.7
   * - core_clk insertion and skew, FF (ps)
     - 323.1, 72.6
     - 257.0, 78.3
     - 250.7, 72.0
     - 250.7, 72.0
   * - cfg_clk, SS (ps)
     - 441.5 to 491.0
     - 296.6 to 326.0
     - 296.6 to 326.0
     - 314.4 to 343.8
   * - cfg_clk, FF (ps)
     - 251.5 to 287.6
     - 178.2 to 204.3
     - 178.2 to 204.3
     - 197.2 to 223.3
   * - tx_clk, SS and FF (ps)
     - 274.2 to 308.4, 162.3 to 185.5
     - 190.8 to 207.1, 129.3 to 144.7
     - as cts-t1
     - as cts-t1
   * - rx_clk, worst lane, SS and FF (ps)
     - 191.8 (skew 10.3), 104.9 (skew 9.3)
     - unchanged
     - unchanged
     - unchanged
   * - core_clk with the platform's wire estimate, SS (ps)
     - 468.2 to 625.4
     - 320.1 to 467.4
     - 320.1 to 442.9
     - 320.1 to 442.9
   * - Port register furthest from its clock's mean, SS (ps)
     - +36.4
     - +27.3
     - +22.5
     - +22.5
   * - Setup WNS after repair, SS (ps)
     - -0.3
     - -17.6 (one endpoint)
     - +0.5
     - +0.5
   * - Hold WNS after repair, SS and FF (ps)
     - -35.1, -21.1
     - +7.4, -28.6
     - +15.5, -15.3
     - +9.5, -6.2
   * - Hold TNS after repair (ps)
     - -198.7
     - -404.7
     - -216.9
     - -34.7
   * - Hold endpoints before repair
     - 6,162 (WNS -91.0)
     - 5,675 (WNS -66.5)
     - 5,478 (WNS -53.4)
     - 5,414 (WNS -39.9)
   * - Hold buffers (bound 1%)
     - 1,008
     - 1,122 (998 in the repair's log)
     - 998
     - 998
   * - Setup repair buffers
     - 269
     - 177
     - 177
     - 177

All figures but the platform row use the flow's M5 clock wire estimate
and placement parasitics. The clock tree report itself, which estimates
clock wires at the platform's 51 ohm/um, gives cts-t3 core_clk 442.9 ps
of insertion and 122.8 ps of skew at SS, and cfg_clk 372.4 ps, against
625.4 and 157.2 ps, and 513.6 ps, before. With that estimate the port
register furthest from its clock's mean moved from +62.2 to +39.8 ps
against the 47.1 ps limit. The SLVT share (``scripts/slvt_share.py``) rose from 7.90% to
8.50% of the cells.

Unchecked
---------

No trial has been routed. Run-13's own routed and extracted database
(``6_final.odb`` with its SPEF) gives its tree 421.0 to 516.3 ps at the
registers and up to 537.6 ps at the macros at SS, and 263.7 to 341.2 ps
at FF. That is 10 to 20 ps over its M5 estimate at the tree stage and 90
ps under the platform's, so cts-t3 can be expected at about 360 ps of
core_clk insertion once routed, still over the limit. Its latest
registers are in the sparse north, where the groups of equal count span
the channels between the replay and capture macros, and the farthest
registers lie about 360 um from the core_clk pin. Run-9's tree, on a
more congested route, extracted 40 to 80 ps over its M5 estimate. Hold
repair still ends at its buffer bound.
