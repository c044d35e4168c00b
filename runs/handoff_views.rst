Hand-off views that hold for setup and hold, and run-20
=======================================================

Release 1.2 is commit ``e55c9b6``, whose documents carry this run and
the views below.

Run-19's hand-off views had two faults that a top-level owner would pay
for. The timing models came straight from ``write_timing_model``, which
keeps each output's latest clock-to-output only and sets the SDC's
derates aside, so a top-level hold check on the models was optimistic.
The hand-off SDC sourced the sign-off tool's ``sdc.tcl`` and placed the
AXI4-Lite and scan budgets against the mean clock arrival when it was
read, so only a machine with that tool could read it.

Timing models
-------------

Run-19's readback, func mode at SS (model minus block, ps; a positive
slack difference or a later earliest clock-to-output is optimistic)::

    quantity               compared      worst  port                       over 5.0
    setup_slack                 691    +289.13  cfg_rst_n                       361
    hold_slack                  687    +286.35  s_axi_arready                   687
    clock_to_output_max         330      -1.79  cfg_irq                           0
    clock_to_output_min         330    +286.36  s_axi_arready                   330

Three causes stand behind these rows. Every output's earliest
clock-to-output was its latest one. Every input's setup and hold value
was made without the derates, and a derate at the top level reaches the
model's delay arcs but never a check arc. The resets' setup arc, made
from ``set_max_delay -ignore_clock_latency``, subtracted the clock
insertion that the constraint leaves out.

``flow/handoff_views.tcl`` now writes two models for each mode and
corner from ``write_timing_model``'s pins and arcs. Every setup and hold
value is made again from the block's own derated paths (the path's delay
from the input, less the capture clock's insertion, plus the register's
setup or hold, the largest over the input's endpoints), with no clock
insertion on a path bounded by ``set_max_delay``. The max model keeps the
latest clock-to-output. The min model lowers each clock-to-output table
by the difference between the latest and earliest nominal path, for each
clock edge and output edge. The values stay nominal because the top
level's derates reach them. A value with no arc in the base model, or an
arc with no path, stops the session.

The readback (``scripts/handoff_model_check.tcl``) reads the pair with
``read_liberty -max`` and ``-min`` and now fails where the models are
optimistic by more than 5 ps; pessimism over 5% of the port's clock
period is listed. The same database, run-19's, at SS:

.. list-table::
   :header-rows: 1

   * - Mode, quantity
     - Run-19's model, most optimistic (ps)
     - Max and min models, most optimistic (ps)
     - Most pessimistic (ps)
   * - func, setup slack
     - 289.13 (``cfg_rst_n``), 361 ports over 5 ps
     - 1.79 (``cfg_irq``)
     - 0.01
   * - func, hold slack
     - 286.35 (``s_axi_arready``), 687 ports over 5 ps
     - 0.00
     - 1.50 (``tx_data[113]``)
   * - func, earliest clock-to-output
     - 286.36 (``s_axi_arready``)
     - 0.00
     - 1.50
   * - shift, setup slack
     - 50.06 (``s_axi_wvalid``), 85 ports over 5 ps
     - 1.78 (``cfg_irq``)
     - 0.01
   * - shift, hold slack
     - 125.40 (``s_axi_rvalid``), 415 ports over 5 ps
     - 0.01 (``s_axi_awvalid``)
     - 1.50

The first attempt took each path's delay from the path end's data
arrival, which OpenSTA shifts by the launch clock's offset on a path
between two clocks. ``scan_in`` in func mode, launched against core_clk
and captured by cfg_clk flops on some chains, then showed 941.2 ps of
pessimism on nine chains (one core_clk period); the path's own arrival
at the endpoint is used since. A min model with its first clock-to-output
arc made 50 ps late fails the readback (``cfg_irq``, hold 46.28 ps
optimistic), and so does a max model cut in half.

Constraints
-----------

``scripts/handoff_sdc_check.tcl`` reads the block's own constraints in
OpenSTA on the final netlist and one corner's SPEF and writes them back
with ``write_sdc``. Every port budget is written as the block's
constraints give it, with the register that the sign-off tool's
``at_mean_arrival`` picked named by ``-reference_pin`` and its early and
late clock arrival in the comment above. A second session reads the
file with no ``source`` line and no procedure and compares the worst
setup and hold slack of every path group and every port or bus, and the
unconstrained endpoints, with the first. On run-19's database, func mode
at SS, all 79 rows agree exactly, 36,837 of 36,857 endpoints constrained
in both.

Budgets moved to the clock pin by the register's arrival, as the
model readback's wrapper applies them, do not agree within 1 ps with the
block's constraints. They lose the common clock path credit between the
port's register and the reference register (``scan_out`` in func mode is
timed against a register on its own lane's rx_clk tree). Also, the
reference arrival depends on the drive at the clock pin, which the
models' session leaves ideal: on run-19 at SS the cfg_clk reference
register is reached 3.2 ps (early) and 3.7 ps (late) later with the
BUFx4 of the block's constraints driving cfg_clk, and rx_clk_0's 23.2 ps
and 25.9 ps later. So the plain SDC keeps the reference register, and
there is one file for each mode and corner.

A copy with ``source /opt/signoff/sdc.tcl`` as its first line fails the
readback before the netlist is read.

Run-20
------

Run-20 is one ``make signoff`` of ``c4da9fa`` from a fresh clone, with
``build/`` linked to an empty cache folder, on the 15-core machine:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended after (min)
   * - Synthesis, floorplan, power grid
     - 5.4
   * - Placement
     - 12.8
   * - Clock trees
     - 33.2
   * - Global route
     - 57.0
   * - Detailed route and post-route ECO (41.6 GB peak)
     - 166.6
   * - Finishing and final ECO (35 threshold swaps, the same list as
       run-19's)
     - 179.3
   * - Sign-off and the own checks
     - 262 (sign-off 68 minutes, the own checks after it)

Its final DEF, netlist and swap list are byte-identical to run-19's, so
run-20's figures are run-19's. Sign-off ended with ``SIGNOFF PASS
d2dx_port: 27 passed`` after 68 minutes, and ``runs/signoff.csv`` came
out unchanged.

``make -j 6 handoff`` at ``c570b41`` on run-20's database took 19.2
minutes and passed, and ``make check-handoff`` rejected every broken
view. The model readbacks, most optimistic and most pessimistic
difference over all ports (ps):

.. list-table::
   :header-rows: 1

   * - View
     - Setup slack
     - Hold slack
     - Latest clock-to-output
     - Earliest clock-to-output
   * - func SS
     - 1.79 / 0.01
     - 0.00 / 1.50
     - 1.79 / 0.00
     - 0.00 / 1.50
   * - func TT
     - 1.52 / 0.01
     - 0.00 / 1.46
     - 1.52 / 0.00
     - 0.00 / 1.46
   * - func FF
     - 1.53 / 0.01
     - 0.01 / 1.40
     - 1.53 / 0.00
     - 0.00 / 1.39
   * - shift SS
     - 1.78 / 0.01
     - 0.01 / 1.50
     - 1.79 / 0.00
     - 0.00 / 1.50
   * - shift TT
     - 1.52 / 0.00
     - 0.00 / 1.47
     - 1.52 / 0.00
     - 0.00 / 1.46
   * - shift FF
     - 1.53 / 0.01
     - 0.00 / 1.40
     - 1.53 / 0.00
     - 0.00 / 1.40

No port is pessimistic by more than 5% of its period. Each plain SDC
readback agrees with the block's constraints on every row (79 rows in
func mode, 36,837 of 36,857 endpoints constrained, and 41 rows in shift
mode, all 36,836 endpoints constrained).

Not run: a top-level timing run that uses the views, since the
exerciser's top level is not part of this repository.
