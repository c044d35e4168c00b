Gwadar-D2DX integration notes
=============================

These notes are for you if you place ``d2dx_port`` in the exerciser top
level. The exerciser carries four ports, one for each x16 module of the
link under test. Each port is a hard block with its own GDS, abstract LEF,
extracted timing model, netlist, SPEF and SDC.

Placement
---------

The block's outline is its bounding box less the south-east quarter,
which the PHY's clock and calibration macro fills. Abut the PHY to the
south edge (lanes 0 to 11) and to the west side of the notch (lanes 12 to
15). The receive and transmit pins of each lane sit together in PHY lane
order, so lane wires do not cross. The AXI4-Lite, cfg_clk, core_clk and
test pins are on the north edge, towards the fabric and the clock unit.
Signals inside the block use M1 to M7. M8 and M9 carry the block's supply
mesh and its supply pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - What the top must give
   * - core_clk
     - Chip PLL
     - 1.0625 GHz. The block's tree has at most 350 ps of insertion, so
       that the four ports balance with each other.
   * - cfg_clk
     - Chip clock unit
     - core_clk / 2, rising edges aligned with core_clk at the block's
       pins within the balance of the two trees.
   * - rx_clk[15:0]
     - PHY, forwarded per lane
     - 1.0 GHz, each with its lane's data. Input delay 350 ps to the clock
       at the pin.
   * - tx_clk
     - PHY
     - 1.0 GHz. Output delay 400 ps to the clock at the pin.
   * - scan_clk
     - Tester
     - 100 MHz, shift mode only.

The block's clock insertion, from the pin to the registers and macros on
run-19's routed and extracted trees, is the figure to balance the four
ports and their neighbours with. Every clock meets the specification's
350 ps of insertion and 80 ps of skew at both corners:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS, earliest to latest (ps)
     - FF, earliest to latest (ps)
   * - core_clk
     - 279.9 to 345.4
     - 182.7 to 257.5
   * - cfg_clk
     - 298.2 to 319.8
     - 190.0 to 207.9
   * - rx_clk[k]
     - 132.4 to 182.4 (each lane within 14.2)
     - 72.3 to 102.2 (each lane within 12.0)
   * - tx_clk
     - 171.0 to 202.8
     - 118.8 to 148.9

Port budgets by mode:

.. list-table::
   :header-rows: 1

   * - Ports
     - func
     - shift
   * - ``rx_data``, ``rx_valid``
     - input 350 ps to ``rx_clk[k]`` at the pin
     - 3 ns to scan_clk
   * - ``tx_data``, ``tx_valid``
     - output 400 ps to tx_clk at the pin
     - 3 ns to scan_clk
   * - AXI4-Lite, ``cfg_irq``
     - 940 ps each way on cfg_clk
     - 3 ns to scan_clk
   * - ``scan_in``, ``scan_out``
     - held static; timed with 470 ps in and 500 ps out to keep them bounded
     - 3 ns each way to scan_clk
   * - Resets
     - asynchronous
     - held high

Resets
------

All four resets are active low and may assert at any time. Hold each one
low for at least 32 ns. ``cfg_rst_n`` is the AXI reset: assert it together
with the reset of the fabric port that the block connects to, since
accesses in flight are abandoned without a response. A core reset restarts
the link's sequence numbers. The far port follows by itself through
training, so you need not reset both ports of a link together. An rx or tx
reset of one port retrains the link and replays, and loses no data.

Test
----

In shift mode, drive ``scan_mode`` and ``scan_en`` high. Every functional
clock then comes from ``scan_clk`` and the reset synchronizers are
bypassed. Chains run from ``scan_in[k]`` to ``scan_out[k]``, 16 chains
balanced to within one flop of each other (1,088 or 1,089 flops each in run-19, 17,422 in all),
with a lockup latch wherever a chain changes clock domain.
Hold ``scan_mode`` low in functional operation. From an unknown state,
every ``scan_out`` bit is known after as many shift cycles as the longest
chain has flops (1,089 in run-19, by a four-state simulation of the final
netlist), so a tester can compare from that cycle on.

The D inputs of the crossing registers are not timed in shift mode,
because their functional data comes from another clock or from a PHY pin
and both sides run on scan_clk through trees that are not balanced with
each other. A capture into them is therefore not timed either, and your
ATPG must mask the capture cycle at these registers (they still shift
normally through SI). Each lane k holds 93 of them, 1,488 in the block.

.. list-table::
   :header-rows: 1

   * - Registers in ``gen_lane[k]``
     - Flops per lane
   * - ``u_rx_lane.u_wr_gray_sync.stage1*``, ``u_rx_lane.u_rd_gray_sync.stage1*``
     - 5 and 5
   * - ``u_rx_lane.u_overflow_sync.stage1``
     - 1
   * - ``u_rx_lane.in_word*``, ``u_rx_lane.read_word*``, ``u_rx_lane.lane_word*``
     - 17, 17 and 17
   * - ``u_tx_lane.u_wr_gray_sync.stage1*``, ``u_tx_lane.u_rd_gray_sync.stage1*``
     - 5 and 5
   * - ``u_tx_lane.tx_data*``, ``u_tx_lane.tx_valid``, ``u_tx_lane.lag*``
     - 16, 1 and 4

Power and IR drop
-----------------

On the bench's sustained workload the block draws 100.4 mW (run-19), with
44 mW of it taken as the macros' power (4, 2.5 and 1.5 mW for each
256x128, 256x64 and 256x32 macro). Its own static IR drop is 2.14% on VDD
and 2.19% on VSS (run-19). The limit of 3% is shared between the levels,
because the drops add, so the top level's grid has about 1% left to the
bumps. The SRAMs are fakeram models with a typical view only, so every
figure that involves them (their timing with a 10% derate, their power)
is an estimate.

Known limits
------------

* While one lane is shifted by the whole deskew range, the link carries
  about 0.85 of full rate (0.854 by the specification's count, 0.900
  measured by the testbench on lanes 0 and 11). Unshifted traffic
  sustains 32 GB/s.

Software
--------

After the resets, write ``CREDIT_POOL``, ``PRBS_SEED`` and
``REPLAY_TIMEOUT`` if the defaults do not suit, then set
``CONTROL.LINK_ENABLE``. ``STATUS`` shows the link state. Set
``CONTROL.TX_DATA_ENABLE`` to send DATA flits. Load a script through the
script window while the engine is stopped, then set
``CONTROL.SCRIPT_ENABLE``. Read capture through its window after
``CAPTURE_STATUS`` shows done.

Hand-off views
--------------

The views that you integrate are built from the block's final routed
database by ``make handoff``, which writes them to ``build/handoff/``.
Each view is read back by the tool that you will use for it, and the
target fails when a read fails or the view does not match the block.
``make check-handoff`` feeds each readback a broken view, which it must
reject.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - How it is made and read back
   * - ``d2dx_port.gds``
     - Layout
     - The flow's final GDS, copied. KLayout reads it, finds
       ``d2dx_port`` as the only top cell, with instances and shapes, and
       checks its extent against the LEF.
   * - ``d2dx_port.lef``
     - Abstract: outline, pins, supply pins, obstructions
     - OpenROAD's abstract for the pins, with obstructions written by
       ``scripts/handoff_abstract.tcl``. OpenROAD reads it into an empty
       database and compares size, every pin's name, direction, layer and
       shape, and the supply straps with the block's.
   * - ``d2dx_port_func_SS.lib``, ``_TT``, ``_FF``
     - Timing models of mode func at each corner
     - ``write_timing_model`` with sign-off's extracted parasitics, one
       OpenROAD session a corner. OpenSTA reads each against a small
       wrapper and compares it with the block's own timing.
   * - ``d2dx_port_shift_SS.lib``, ``_TT``, ``_FF``
     - Timing models of mode shift
     - As for func, with the shift constraints
   * - ``d2dx_port.v``
     - Netlist with scan, without physical-only cells
     - The flow's final netlist, copied. OpenROAD links it against the
       cell and macro LEFs and counts its instances and ports.
   * - ``d2dx_port_SS.spef``, ``_TT``, ``_FF``
     - Parasitics of every net
     - Sign-off's extraction, copied
   * - ``d2dx_port_func.sdc``, ``d2dx_port_shift.sdc``
     - Constraints of each mode
     - The block's constraints, with the crossing constraints written in
       place of the file that they come from
   * - ``d2dx_port_func_model.sdc``, ``d2dx_port_shift_model.sdc``
     - Constraints that the models were written from
     - The mode's constraints without ``set_driving_cell`` and
       ``set_load``

The abstract's size is the bounding box, 319.68 um by 211.68 um. On M1 to
M7 its obstruction is the L-shaped outline, so the notch (from x =
159.84 um and y = 105.84 um to the south-east corner) is open, and the
PHY's macro may stand there. On M8 and M9 only the supply straps are
obstructed, so you can route over the block between them. The supply
pins ``VDD`` and ``VSS`` are the straps on M8 and M9.

The models are written without a driving cell and an output load,
because ``write_timing_model`` would count the driver's delay into every
arc and the load twice. Give the drivers and loads in your own SDC. The
clocks are propagated, so every arc includes the block's own clock
insertion, and your tree must allow for it. The timing models follow
``write_timing_model``, which has three limits that you must allow for:

* The SDC's derates are not in the model. Your derates reach the model's
  delay arcs but not its setup and hold arcs, so input setup and hold in
  the model are optimistic by about 5% of the data path and clock
  insertion (43 ps at SS on ``s_axi_wvalid`` in run-16's func view).
* Each output keeps its latest clock-to-output only, so the model's output
  hold is optimistic (392 ps at SS on ``s_axi_arready`` in run-16's func
  view). Check hold at the ports in a flat run on the block's netlist and
  SPEF.
* The resets' maximum delay to their first synchronizer stage becomes a
  setup arc against the clock pin, which credits the block's clock
  insertion to it. The bound holds inside the block; treat the resets as
  asynchronous at the top.

In run-19's views the latest clock-to-output of every output agrees with
the block within 1.8 ps at each corner in both modes, and the model's
output hold is optimistic by up to 286.4 ps (``s_axi_arready``, func at
SS). Each comparison, with every
port that differs by more than 5 ps, is in
``build/handoff/d2dx_port_MODE_CORNER_model_check.txt``.

ASAP7 has one set of extraction rules, so the three SPEF files carry the
same resistance and capacitance. The SDC files source the sign-off tool's
``sdc.tcl``, which places each port budget against the mean clock arrival
at the registers. Read them only on the block's netlist and SPEF, for
example in a flat timing run.
