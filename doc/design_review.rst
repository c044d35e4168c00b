Gwadar-D2DX design review
=========================

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, clock and power plans, and the design's own
hazards. A second round read the plan against the requirements for the
cases marked R, and a third read the tail latch on each scan chain, the
hold margins and the threshold recovery for the cases marked S. The table keeps each fault that held, its fix, and the
test or run that covers it. Bench runs are named by their plusargs
(``test=NAME``). Where a covering run does not pass yet, the row says so
and the miss stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Flit 40 is corrupted while 41 to 50 are in flight. Each
       out-of-order flit draws a nak, each nak restarts replay at 40, and
       the link settles at one new flit per round trip.
     - serious
     - One nak per gap, out-of-order flits dropped silently, duplicates
       acked and never naked, and the transmitter acts only on a nak later
       than its current replay start.
     - Murphi message model (bounded-nak property); model tests; bench
       ``test=nak`` (one corrupted flit, withheld acks)
   * - DR2
     - Flit 41 carried a returned credit and was dropped behind a
       corrupted flit. Each error leaks credits until a queue sends only
       NOP flits.
     - serious
     - Every header carries running totals of returned credits per queue,
       modulo 256, taken from every flit that passes CRC.
     - Murphi credit check; model test over 1,000 flits; bench
       ``test=nak`` (periodic corruption, credits back to the pool)
   * - DR3
     - The nak passed CRC while a new flit started at the same boundary,
       so replay reached the FIFOs at cycle 10.
     - serious
     - The nak's CRC pass goes straight to the flit-start decision; the
       macro output has its own register; two cycles of room.
     - Bench ``test=latency`` (nak at a flit boundary and inside a flit,
       full FIFOs, ``nak_replay_cycles``)
   * - DR4
     - The last new beat was written to the replay buffer on the edge
       that the first replayed beat was read.
     - moderate
     - One address register serves every access; the builder writes or
       reads in a cycle, never both.
     - Assertion in the replay buffer, live in every bench run
   * - DR5
     - The delay line stopped at ``DESKEW_DEPTH`` - 1, and a release offset
       of one beat made 120 UI of skew fail for half the reset timings.
     - moderate
     - Elastic buffers written every cycle after release; taps up to
       ``DESKEW_DEPTH`` + 2.
     - Bench ``test=deskew`` (0 to ``DESKEW_DEPTH`` beats, part-beat
       offsets, random reset timing)
   * - DR6
     - tx_rst_n in mid-traffic discarded 13 queued beats and left the far
       framing 5 beats off; core_rst_n alone restarted sequence numbers.
     - serious
     - Any one-domain reset is link down in the core and retrains both
       ways; the specification states what each reset keeps; a core reset
       reaches the far side through the training ``fresh`` flag.
     - Bench ``test=resets``; ``test=partner`` (one-sided resets)
   * - DR7
     - cfg_rst_n fell as a handshake completed and no response came; an
       access right after core_rst_n rose reached a core still in reset.
     - serious
     - Every ready gated by the synchronized reset; SLVERR for core
       resources while the core is in reset; cfg_rst_n is the AXI reset.
     - Bench ``test=resets`` and ``test=minreset`` (access at the cycle a
       reset asserts and in the first cycle after it ends)
   * - DR8
     - A 7-beat skew overflowed an 8-entry elastic buffer; a lane shift of
       11 at a depth of 12 starved the other transmit FIFOs.
     - serious
     - 16-entry elastic buffers written every cycle; shifts made on the
       core side; FIFO depth the next power of two at or above
       ``DESKEW_DEPTH`` + 8.
     - Bench ``test=shift`` (largest skew, shift of ``DESKEW_DEPTH`` under
       traffic, no overflow, no unscripted CRC error); passes
   * - DR9
     - The cell ceiling of 100,000 is twice the estimate.
     - raised as serious, no change
     - The ceiling stands; the size is set with ``DESKEW_DEPTH`` and
       reported.
     - First synthesis, recorded in runs/
   * - DR10
     - Five 42 um capture macros in one column are 210 um tall in a block
       about 192 um tall.
     - moderate
     - Capture in stacks two macros high in facing pairs.
     - Floorplan check in CI; placed layout picture
   * - DR11
     - Sign-off added the locked macro power to the fakeram Liberty's own
       and counted about 74 mW of macro power against 44.
     - moderate
     - Run-time fakeram Liberty copies without power groups.
     - Power check's macro power in the first full sign-off run
   * - R1
     - A scripted lane shift, or a reset of one port's tx side alone,
       leaves an aligned far receiver gathering the wrong beats, and
       nothing starts training again.
     - serious
     - A training handshake: CRC failures in a row, an alignment error or
       received markers start a new search; each side sends training until
       both report alignment; training keeps the FIFOs and the shift.
     - Bench ``test=partner`` (passes: far-side shift, far-side tx reset
       alone, far-side core reset) and ``test=shift`` (passes, including a
       shift of the full ``DESKEW_DEPTH``); model lane-shift test
   * - R2
     - An rx or tx reset synchronizer in the core asserted
       asynchronously and split link-down logic from the sequence state
       on one edge.
     - serious
     - Other domains see each reset through an ordinary two-stage
       synchronizer, so assertion and release both land on a clock edge.
     - Bench ``test=minreset`` (reset in each cycle of a transfer);
       sign-off crossings check
   * - R3
     - A nak during a full lane shift emptied 15 FIFOs but not the
       shifted one, so the shift shrank during replay.
     - serious
     - Lockstep reading on tx_clk: every lane idles when any is empty, so
       no lane drains alone and the shift holds.
     - Bench ``test=shift`` (nak at the maximum shift; not reached while
       the full-depth shift is not retrained)
   * - R4
     - An AXI access in flight when cfg_rst_n asserts cannot end with
       SLVERR, since the reset clears the response state.
     - moderate
     - cfg_rst_n is the AXI reset, asserted with the fabric port's, and
       abandons accesses in flight.
     - Bench ``test=resets`` (cfg reset during an access)
   * - R5
     - Elastic buffer and FIFO words read across clocks had no timing
       bound, so a slow data path could sign off clean.
     - serious
     - set_max_delay -ignore_clock_latency of one reading-clock period
       from storage to the reading register.
     - Constraints; crossing report from extracted timing
   * - R6
     - A two-beat release offset with a repeater register pushed the
       receive latency to 10.26 cycles.
     - moderate
     - The offset and the read decision register counted in the latency
       table (9.26 cycles worst case), the repeater allowance withdrawn.
     - Bench ``test=latency`` at the worst release offset
   * - R7
     - Identical 16-beat training blocks let the alignment search pair one
       lane's marker with the previous block at spreads of 6 to 10 beats.
     - serious
     - 32-beat blocks and a search window of ``DESKEW_DEPTH`` + 2 slots.
     - Model test ``test_search_never_pairs_markers_of_two_blocks``; bench
       ``test=deskew``
   * - S1
     - The four-state bench reads ``scan_out`` in the time step of
       scan_clk's falling edge, when the tail latch has only just opened,
       so after a flush of 1,089 cycles 14 of the 16 chains still showed an
       unknown bit.
     - moderate
     - The flush counts one cycle more for a chain that ends in a latch,
       which is what the bench needs at that instant. A tester strobes late
       in the low phase, where the bit has passed.
     - ``make check-fourstate`` (the flush and the flush one cycle short)
   * - S2
     - The shift simulation's short chain file dropped the file's last
       line, which is now the tail latch, so the chain kept its length and
       the expected failure did not come.
     - moderate
     - The short file drops the last chain's last flop and moves its
       latch up one position.
     - ``make scan-sim`` (expected failure on chain 15)
   * - S3
     - The post-route hold repair lifts an endpoint only to its own 5 ps
       margin, below the +6.3 ps that sign-off read on run-19, and with
       lower margins before routing more scan inputs reach it.
     - moderate
     - The post-route repair's margin is 8 ps on the routed extraction,
       which sign-off's matches, and the earlier margin of 10 ps is set
       from the measured spread between the placement estimate and the
       extraction.
     - ``make signoff`` (worst hold at FF in both modes)
   * - S4
     - A threshold swap of a capturing scan flop from LVT to RVT raises its
       scan input hold by 1.6 to 3.4 ps at FF, and the final ECO's guard
       counted only func violations.
     - moderate
     - Recovery keeps only swaps of logic cells off the clock, and is
       taken back whole if the worst setup or hold falls.
     - Final ECO log; ``make signoff``
   * - S5
     - A tester that parks scan_clk high keeps the tail latch closed, so
       ``scan_out`` shows the bit before the last shift.
     - minor
     - The integration notes tell the tester to idle scan_clk low and to
       strobe in the low phase.
     - Scan shift simulation (strobes late in the low phase)
   * - S6
     - The new ``scan_out`` budget from the falling edge reads -342.4 ps
       of setup at FF on a database stitched without tail latches.
     - minor
     - The constraint and the stitch change land together, and release
       1.2's views keep their own constraints.
     - ``make signoff`` from a clean checkout
