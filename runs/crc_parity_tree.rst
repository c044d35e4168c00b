CRC step as a parity tree
=========================

Run ``place-0`` took the RTL as it stood in the first integration through
synthesis, floorplan and placement with the flow in ``flow/``. Setup timing
at SS was far off, and the floorplan's own repair could not move it::

   repair_timing ... -sequence unbuffer,sizeup,swap,vt_swap
       260* | 0 | 110 | 0 | 0 | 98 | +0.0% | -2701.975 | -872784.8 | ... | u_tx_path.u_pipeline.lane_write_word\[9\]$_SDFF_PP0_/D
   detailed place report_wns
   wns max -3651.84

The worst paths ran from the builder's beat register through more than 50
gates of AND, OR and AO cells into the lane write word. The CRC step over
one beat was written as the serial register, 256 conditional shifts, and
synthesis kept most of that chain.

Fix. ``d2dx_crc16_beat`` now finds, at elaboration, the set of inputs that
each CRC bit depends on, and computes each bit as the parity of that set.
Yosys maps it to 1,447 two-input XOR and XNOR gates. The two forms agreed on
2,000 random beats and states in a Verilator comparison.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ns)
   * - place-0, serial CRC
     - floorplan repair
     - -2,702
     - -873
   * - place-0, serial CRC
     - detailed placement
     - -3,652
     - -257
   * - place-1, parity tree
     - floorplan repair
     - no violation (wire load only)
     -
   * - place-1, parity tree
     - global placement
     - -404
     - -28.8
   * - place-1, parity tree
     - placement repair (3_4)
     - -300
     - -20.5

Detailed placement of place-1 then stopped with ``DPL-0017 cannot place
instance gen_lane[15].u_tx_lane.tx_data[10]``: the strip of lane 15 along
the notch side was 10.3 um deep and 65% full before repair. The lane
regions were widened (``LANE_DENSITY`` 0.65 to 0.50) for the next run.
