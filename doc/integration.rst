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
run-20's routed and extracted trees (the same as run-19's), is the figure to balance the four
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
     - held static; timed with 470 ps in and 500 ps out to keep them bounded, ``scan_out`` from the falling edge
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
balanced to within one flop of each other (1,088 or 1,089 flops each in run-20, 17,422 in all),
with a lockup latch wherever a chain changes clock domain. A latch at the
tail of each chain passes its last bit to ``scan_out`` on the falling edge
of scan_clk, so a tester idles scan_clk low, strobes ``scan_out`` in the low phase, at least
3 ns before the next rising edge, and ``scan_out`` keeps its value for
half a period after that edge whatever the tail's clock arrival.
Hold ``scan_mode`` low in functional operation. From an unknown state,
every ``scan_out`` bit is known after as many shift cycles as the longest
chain has flops (1,089 in run-20, by a four-state simulation of the final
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

On the bench's sustained workload the block draws 100.4 mW (run-20), with
44 mW of it taken as the macros' power (4, 2.5 and 1.5 mW for each
256x128, 256x64 and 256x32 macro). Its own static IR drop is 2.14% on VDD
and 2.19% on VSS (run-20). The limit of 3% is shared between the levels,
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
   * - ``d2dx_port_func_SS_max.lib``, ``d2dx_port_func_SS_min.lib``, and the same at TT and FF
     - Timing models of mode func at each corner, the max model for setup
       and the min model for hold
     - ``write_timing_model`` for the pins and arcs, with every setup and
       hold value made again from the block's derated paths, and the min
       model's clock-to-output lowered to the earliest path. One OpenROAD
       session a corner. OpenSTA reads both against a small wrapper and
       compares every port with the block's own timing.
   * - ``d2dx_port_shift_SS_max.lib`` and so on
     - Timing models of mode shift
     - As for func, with the shift constraints
   * - ``d2dx_port.v``
     - Netlist with scan, without physical-only cells
     - The flow's final netlist, copied. OpenROAD links it against the
       cell and macro LEFs and counts its instances and ports.
   * - ``d2dx_port_SS.spef``, ``_TT``, ``_FF``
     - Parasitics of every net
     - Sign-off's extraction, copied
   * - ``d2dx_port_func_SS.sdc`` and so on, one for each mode and corner
     - Constraints of the mode, as plain SDC
     - The block's own constraints, read by OpenSTA on the netlist and
       the corner's SPEF and written back with every budget as a number.
       A second OpenSTA session reads each file without the sign-off
       tool's files and compares it with the block's constraints.

The abstract's size is the bounding box, 319.68 um by 211.68 um. On M1 to
M7 its obstruction is the L-shaped outline, so the notch (from x =
159.84 um and y = 105.84 um to the south-east corner) is open, and the
PHY's macro may stand there. On M8 and M9 only the supply straps are
obstructed, so you can route over the block between them. The supply
pins ``VDD`` and ``VSS`` are the straps on M8 and M9.

Timing models
~~~~~~~~~~~~~

Read each corner's two models as one cell, the max model for setup and
the min model for hold, for example in OpenSTA::

    read_liberty -max d2dx_port_func_SS_max.lib
    read_liberty -min d2dx_port_func_SS_min.lib

A tool that takes one library per analysis can use ``set_min_library``
in the same way. The two models have the same pins and arcs and differ
only in their values:

.. list-table::
   :header-rows: 1

   * - Arc
     - Max model
     - Min model
   * - Clock to output
     - Latest path, without derates
     - Earliest path, without derates
   * - Input setup and hold
     - With the block's 5% derates (10% on the SRAMs)
     - The same values
   * - Clock insertion (``min_clock_tree_path``, ``max_clock_tree_path``)
     - As written by ``write_timing_model``
     - The same values

Give the derates of the specification (5% early and late) in your own
SDC. They reach the clock-to-output arcs as they reach any cell, and no
derate reaches a setup or hold arc, which is why those carry the block's
own. Neither model holds clock uncertainty, because your SDC applies its
uncertainty at every check on the model's pins, and the block's would
then count twice. The clocks are propagated, so every arc includes the
block's own clock insertion, and your tree must allow for it. The resets'
bound to their first synchronizer stage is a setup arc that counts the
reset's path without the clock insertion, so a ``set_max_delay 600
-ignore_clock_latency`` from the reset reproduces the block's check.

The models are written without a driving cell and an output load, because
``write_timing_model`` would count the driver's delay into every arc and
the load twice. Give the drivers and loads in your own SDC.

``make handoff`` compares each pair of models with the block. The
readback links the models into a wrapper, applies the block's port
budgets moved to the clock pins with the block's clocks, uncertainty,
loads and derates, and compares every port's setup and hold slack and
its latest and earliest clock-to-output with the block's own timing on
the same database and SPEF. It fails where the models are optimistic by
more than 5 ps, and it lists pessimism over 5% of the port's clock period.
Each comparison is in
``build/handoff/d2dx_port_MODE_CORNER_model_check.txt``.

In run-20's views (``make handoff`` at ``c570b41`` on run-20's final
database) no port is optimistic by more than 1.79 ps in either mode at
any corner (the latest clock-to-output of ``cfg_irq`` at SS), the most
pessimistic figure is 1.50 ps (the earliest clock-to-output of
``tx_data[113]`` at SS), and no port is pessimistic by 5% of its clock
period.

The models take an ideal edge at each clock pin, because
``write_timing_model`` gives no arc a clock slew axis and counts a clock
pin's driving cell into every arc. The block's own constraints drive
every input, clock pins included, with a BUFx4 cell. With it, at SS in
run-20, the clock reaches the cfg_clk reference register 3.2 ps (early)
and 3.7 ps (late) later than from an ideal edge, and rx_clk_0's 23.2 ps
and 25.9 ps later, which includes the driver's own delay into the pin's
capacitance (8.4 to 9.3 fF on the rx_clk pins). Your tool adds your clock
driver's delay at the models' pins. The later arrival that a slow edge
causes in the block's first clock stage is not in the models, so allow
up to that difference on rx_data hold at the top level.

Constraints
~~~~~~~~~~~

The SDC files are plain: no ``source`` line and no procedure of the
project or of the sign-off tool. There is one for each mode and corner,
because some budgets count from a register near the mean clock arrival,
which the timer picks per corner:

* AXI4-Lite and ``cfg_irq`` count 940 ps from cfg_clk at one register,
  and in func mode ``scan_in`` counts from core_clk and ``scan_out`` from
  the falling edge of its lane's rx_clk in the same way.
* In shift mode every port counts 3 ns from scan_clk at one register.

Such a budget keeps its figure and names its register with
``-reference_pin``, and the comment above it gives the register's early
and late clock arrival from the block's pin. The receive and transmit
budgets count from the clock at the pin. The readback reads each file on
the netlist and SPEF and finds the same worst setup and hold slack for
every path group and every port or bus, and the same unconstrained
endpoints, as the block's own constraints, within 1 ps.

If your tool can't follow ``-reference_pin``, move such a budget to the
clock pin: add the register's arrival to an input delay and subtract it
from an output delay, the late arrival for ``-max`` and the early one for
``-min``. That is how the model readback applies them. It loses the
common clock path credit between the reference register and the port's
register, so it is slightly pessimistic.

ASAP7 has one set of extraction rules, so the three SPEF files carry the
same resistance and capacitance.
