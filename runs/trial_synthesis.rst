First synthesis and the deskew depth
====================================

The whole RTL was synthesized with the project's ORFS settings
(``flow/config.mk``: slow corner, LVT, RVT and SLVT, no adder map) to count
cells before ``DESKEW_DEPTH`` was chosen. Counts are instances in
``1_2_yosys.v``, macros included.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - DESKEW_DEPTH
     - Cells
     - Flops
     - Buffers and ties
   * - synth-0
     - first integration, serial CRC step
     - 8
     - 88,207
     - 17,298
     - 6,002
   * - place-1
     - parity-tree CRC step
     - 8
     - 77,587
     -
     -
   * - place-2
     - parity-tree CRC step
     - 6
     - 75,662
     - 16,766
     - 5,768

Every count is well above the planned 50,000, so the depth was set to 6,
the value in the accepted range of 6 to 12 nearest the plan. The count
stays under the ceiling of 100,000 cells and under the 150,000 that
sign-off's size check allows. Two steps of depth saved 1,925 cells. The
lanes dominate: each receive lane holds 490 flops at a depth of 6 (input
register, 16-entry elastic buffer, delay line, pointers and
synchronizers), each transmit lane 331, because ASAP7 has no flop with an
enable and every stored word needs its own hold mux.

The flop count (16,766) is above the 16,000 that 16 scan chains of at most
1,000 flops can hold. That is open for the scan stage.
