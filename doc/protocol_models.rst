Gwadar-D2DX protocol models
===========================

The replay, ack/nak and credit rules of *Gwadar-D2DX port specification*
(section Replay, ack and nak, and section Credits) are model-checked in two
Murphi models. ``model/murphi/replay_link.m`` holds the messages between the
two sides of one link direction. ``model/murphi/replay_pipeline.m`` holds the
transmit pipeline from a nak that passes CRC to the first replayed beat in
the lane FIFOs, one core clock edge at a time. Both are checked with Rumur
(Debian package ``rumur``).

Running the models
------------------

You run both models and every broken copy with ``make model``, which calls
``model/murphi/run.sh``. The script is not part of CI, because it takes about
four minutes. It writes the generated verifiers and their logs to
``build/model``, or to the folder that ``MODEL_WORK`` names. Each verifier is
generated for 4 threads, compiled with ``cc -O2 -mcx16`` and stopped after
300 s.

A model passes when its verifier reports no error. Rumur counts an
invariant, an assertion, an ``error`` branch, a liveness property, a state
without an enabled rule and a cover that is never reached as errors. The
covers make sure that the cases behind each property do occur, for example a
nak that arrives during a replay.

Every file in ``tests/cases/murphi`` is a patch that breaks one rule of one
model. Its ``Model:`` line names the model and its ``Expect:`` line the
message with which the broken copy must fail. The script applies each patch
to a copy in the work folder, and a case passes only when the copy fails
with that message. The script fails when ``rumur``, ``cc`` or ``patch`` is
missing, when a verifier runs past the limit, or when a patch no longer
applies.

Message model
-------------

Side A sends DATA flits to side B over a lane that can corrupt any flit.
B's acks, naks and credit totals return in the headers of B's own flits over
a second lane, where any header can fail CRC. One data direction with its
reverse header stream is the smallest system in which a nak, an ack, a
replay and a timeout can meet. Both lanes keep order, as the striped lanes
do.

.. list-table:: Sizes
   :header-rows: 1

   * - Quantity
     - Design
     - Model
   * - Sequence numbers
     - 256
     - 12
   * - Window and replay slots
     - 64
     - 3
   * - Payload tag (flit number modulo)
     - PRBS-31 stream
     - 24
   * - Protocol queues
     - 4
     - 1
   * - Credit pool
     - up to 128
     - 3
   * - Credit totals (modulo)
     - 256
     - 4
   * - Flits in flight from A to B
     - up to 64
     - 3
   * - Headers in flight from B to A
     - not bounded by the rules
     - 2

Every rule of the protocol compares sequence numbers only through their
distance modulo the sequence space. A flit that reaches B lies at most
WINDOW - 1 ahead of ESEQ or at most WINDOW behind it, an ack names OSEQ - 1
to NSEQ - 1, and a nak names OSEQ to NSEQ. Because the window is less than
half the sequence space, these ranges never overlap, and the rules act as
they would on unbounded sequence numbers. That holds at 12 and 3 as at 256
and 64. The model keeps the design's ratio of four, and each slot is the
sequence number modulo the window, as in the replay buffer. The model
treats any distance outside those ranges as an error, so the run also shows
that the halves of the specification's receive table are never used beyond
them.

The window itself is cut from 64 to 3, which is not a proof for 64. The
rules treat every flit inside the window alike, and 3 is the smallest
window in which a corrupted flit, a later flit dropped as out of order and a
replayed copy are all in flight together, with a nak or an ack crossing
them.

The model checks these properties.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Data
     - Every accepted flit carries the payload tag that A gave it when it was
       first sent, so no flit is lost, repeated or reordered
   * - Order
     - B's ESEQ always lies between OSEQ and NSEQ, and at most WINDOW flits
       are unacknowledged
   * - Ownership
     - A slot is written only after its previous flit is acknowledged, a replay reads
       a slot that still holds its flit, and the valid bits match the window
   * - Bounded nak
     - One gap draws at most one nak, and a nak waits to go out only while
       its gap is open
   * - Credits
     - Available credits, new flits not yet accepted and returned credits
       not yet seen by A always add up to the pool, the available count
       stays between 0 and the pool, and it equals the pool when the link is
       quiet
   * - Unexpected messages
     - A flit, ack or nak outside the ranges above, a nak before the replay
       start and a credit total that moves backwards are errors
   * - Progress
     - From every reachable state the link can reach a quiet state with
       every flit acknowledged and A's credit totals up to date (liveness)

Decisions
~~~~~~~~~

The specification leaves these points open, and the model takes them as
follows.

.. list-table::
   :header-rows: 1

   * - Point
     - Decision in the model
   * - Flit loss
     - A flit is never lost silently. It arrives and fails CRC, which B
       sees. A header that fails CRC at A is dropped, since A's own nak for
       B's data lies outside the model.
   * - NOP flits
     - A NOP that fails CRC is an event at B that can happen at any time
       while no gap is open. A NOP that passes CRC changes nothing at B.
   * - Replay timer
     - The timeout can fire at any time while a flit is unacknowledged, so
       the results hold for every ``REPLAY_TIMEOUT``, including values below
       the round trip.
   * - Withheld acks
     - Every header that carries no nak may carry ``none`` instead of the
       ack. Naks still go.
   * - Scheduled nak
     - A nak that has been scheduled but not sent is dropped when the
       expected flit is accepted, because the accept closes its gap.
   * - Flits acknowledged during a replay
     - They are still sent again until the replay reaches the NSEQ of its
       start. The slot keeps the flit, because no new flit is written until
       the replay ends.
   * - Credit return
     - B returns the credit as it accepts the flit, as the specification
       states. A takes the totals from every header that passes CRC.
   * - Payload
     - The payload is the flit number modulo 24. The PRBS payload of the
       design also depends only on the flit number.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The model has one credit queue. A version with two queues and a pool of 2
had explored 27 million states when it was stopped at 300 s, so it was cut
to one queue. The queues share no state in the rules, and each header
carries each queue's total in its own field, so a second queue adds only
interleavings. The reverse data direction, training, link down, resets,
script corruption and lane shifts are left out. A reverse lane of 3 headers
was run once (5,798,438 states, 120 s, no error), and the model keeps 2 to
stay well inside the limit.

Pipeline model
--------------

The pipeline model follows the specification's latency table edge by edge.
The flit builder issues one beat a cycle, 8 beats to a flit, and decides at
each flit boundary between a replayed flit, a new DATA flit and a NOP. Five
registers follow. The replay buffer address register is stage 1, the macro
read data register stage 2, the replay beat register at the hub stage 3,
the header refresh and CRC stage 4 and the fault injection and stripe
register stage 5. The lane FIFO write is edge 6. The replay buffer is a
table of 3 slots, each with a valid bit, the sequence number that owns it
and the number of its beats written. Every read and every write uses stage
1, the single address register.

The model has only the stalls and bypasses of the specification.

* A nak that passes CRC at edge 0 reaches the flit start decision of the
  following cycle, so no new flit starts at that boundary.
* A nak that arrives inside a flit waits for the end of that flit.
* A one-cycle rate-matching stall can hold the builder in any cycle. At most
  one stall falls between a nak and its first replayed beat, since the rate
  difference gives one idle cycle in about 17.

In each cycle a header can bring an ack or a nak for any point in the window
(at most one header per 8 cycles), the timer can fire, and a new DATA flit
can be allowed or not. The model checks these properties.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Latency
     - The first replayed beat is written to the lane FIFOs at most 8 edges
       after the flit boundary at which the builder can take the replay, and
       at most 8 edges after the nak when the nak arrives at a boundary
   * - Order
     - Every flit reaches the FIFOs whole, new flits and replayed flits each
       in sequence, and a replay starts at the flit that the last nak or
       timeout asked for
   * - Data
     - A replayed beat is read from the slot that its flit owns, after that
       beat was written
   * - Ownership
     - A slot is taken only after its previous flit is acknowledged, beats are
       written in order into the slot of their flit, and no read and write
       meet in one cycle
   * - Nak during the replay fill
     - A nak for R during the fill is ignored, and a later nak restarts the
       replay after the replayed flit in progress (covers, with the order
       and latency checks)

Decisions
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Point
     - Decision in the model
   * - Rate-matching stall
     - A stall holds the builder only. Beats already issued move on,
       because their FIFO room was counted when they were issued.
   * - When a header acts
     - A nak or ack registered at an edge acts on the state after that edge,
       which includes a flit that the builder started in the same cycle. A
       nak can therefore name the flit that is still being built.
   * - Replay in progress
     - A replay ends when the builder starts its last flit.
   * - Replay buffer contents
     - Each slot holds its owner and a count of beats written, not the data
       itself.
   * - New flits
     - Credits and ``TX_DATA_ENABLE`` are one free input.

The sequence space and window are 12 and 3, as in the message model. The
model keeps the full 8 beats per flit and the full pipeline, and it was not
cut down. Training, lane shifts, script entries and the message rules behind
the acks and naks are left out, so a nak can name any point in the window.

Results
-------

The runs below were made with the models as they stand in ``model/murphi``
and Rumur 2025.02.02 on 4 threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``replay_link``
     - 1,583,941
     - 9,372,963
     - 30 s
     - No error, every cover reached, liveness holds
   * - ``replay_pipeline``
     - 8,247,391
     - 57,918,760
     - 120 s
     - No error, every cover reached

No counterexample was found against the rules as the specification states
them. The latencies that the pipeline model reaches are listed below. A
separate run with the bounds set to 7 and 14 also passed, so these are the
largest values.

.. list-table:: Nak to first replayed beat in the lane FIFOs, core cycles
   :header-rows: 1

   * - Nak arrives
     - From the CRC pass
     - From the flit boundary
   * - At a flit boundary
     - 6
     - 6
   * - At a flit boundary, with a stall
     - 7
     - 7
   * - Just after the first beat of a flit
     - 13
     - 6
   * - Just after the first beat of a flit, with a stall
     - 14
     - 7

Findings
--------

These points should go into the specification.

1. A nak scheduled but not yet sent must be dropped when the expected flit
   is accepted. The specification does not say so. If the nak is kept, it
   goes out after its gap has closed and makes A replay for nothing (case
   ``link_nak_kept_after_accept``).
2. For a nak inside a flit, the bound of 8 cycles counts from the end of
   that flit. From the CRC pass it is up to 13 cycles, and 14 with a stall.
3. The rule that ignores a nak for R changes nothing when the timer fires
   only after a replay and its round trip. A copy of the message model with
   such a timer never reaches a nak for R during a replay (case
   ``link_timeout_after_round_trip``). With a shorter ``REPLAY_TIMEOUT`` the
   rule saves a second replay when a nak crosses a timer replay. It can
   also ignore the nak of a flit whose replayed copy was lost again, and
   the timer then recovers that flit. No data is lost either way. The
   default of 0x400 cycles is above a full 64-flit replay (512 cycles).
4. A transmitter that acts on every nak breaks no property. Only the covers
   of the ignored nak go unreached (case ``link_every_nak_restarts``). The
   rule serves throughput alone.
5. No nak ever names a point before R, and a flit never arrives further than
   WINDOW from ESEQ. The "earlier point" of the specification's nak rule
   and the far ends of its receive table are never used.

Bench tests
-----------

Each counterexample that the models produced, including those of the broken
copies, is written below as a testbench run at full size. Flit N is a DATA
flit, and a corruption is a script CORRUPT entry or a far-side error.

.. list-table::
   :header-rows: 1

   * - Source
     - Stimulus
     - Expected outcome
   * - ``link_accepts_flit_ahead``
     - Send N and N + 1 back to back and corrupt N.
     - N + 1 is dropped as out of order. The far side accepts N and then
       N + 1 once each, with the payloads that they first had.
   * - ``link_nak_acknowledges_named_flit``
     - Corrupt N with no later flit in flight.
     - The nak(N) moves OSEQ to N, not N + 1. N is replayed and accepted
       once.
   * - ``link_window_off_by_one``, ``pipeline_window_off_by_one``
     - Withhold acks until 64 flits are unacknowledged, then release them.
     - No 65th new DATA flit starts. Only NOP flits go until an ack
       arrives, and every later replay carries the original payloads.
   * - ``link_nak_every_flit_ahead``
     - Corrupt N while N + 1 to N + 10 are in flight.
     - The far side sends one nak and the port replays once. The link
       returns to full rate.
   * - ``link_nak_kept_after_accept``
     - Corrupt a NOP flit from the far side so that the next flit, the
       expected one, passes CRC before the port builds its next header.
     - No nak is sent and the far side starts no replay.
   * - ``link_replay_takes_credit``
     - Set a small ``CREDIT_POOL`` and force repeated timer replays by
       withholding acks, then let the link go idle.
     - Replays take no credit, and every queue's available credits return
       to the pool.
   * - ``link_timer_stops_with_window_full``
     - Fill the window to 64 unacknowledged flits, corrupt the flit at OSEQ
       and the far-side flit that carries its nak.
     - ``REPLAY_TIMEOUT`` fires with the window full, the port replays from
       OSEQ and the link returns to full rate.
   * - Finding 3
     - Set ``REPLAY_TIMEOUT`` to 64. Send N to N + 8 and corrupt N. The
       far-side model holds its nak(N) back until the timer has started a
       replay from N, and the timer replay of N is corrupted as well.
     - The nak(N) arrives during the replay and starts nothing. A second
       timeout replays N, which is accepted once, and no data is lost.
   * - ``pipeline_no_nak_bypass``
     - A nak passes CRC at a transmit flit boundary with new DATA flits
       waiting.
     - No new flit starts. The first replayed beat is written 6 cycles
       after the nak's CRC pass (``REPLAY_TIME`` - ``NAK_RX_TIME``), and 7
       with a rate-matching stall.
   * - Finding 2
     - A nak passes CRC one cycle after a flit starts, with and without a
       stall.
     - The flit is sent whole. The first replayed beat follows 13 cycles
       after the CRC pass (14 with a stall), 6 (7) after the flit's end.
   * - ``pipeline_nak_cuts_flit``
     - The far side sends nak(N) at the edge where the port starts flit N.
     - Flit N goes out whole, and its replay starts at the next boundary
       with the same payload.
   * - ``pipeline_replay_reads_next_slot``
     - Send N and N + 1, then a nak(N) at a boundary.
     - The replayed flits are N and N + 1 with their own sequence numbers
       and payloads.
   * - ``pipeline_write_after_address_register``
     - A nak at the boundary right after the last beat of a new DATA flit.
     - The replay buffer assertion that a read and a write never meet stays
       silent, and the replayed beats match the originals.
   * - ``pipeline_restart_keeps_pointer``
     - After N and N + 1, the timer fires during the last beat of N + 1 and
       a nak(N + 1) passes CRC at the next edge.
     - The replay starts at N + 1, not at N.
   * - Pipeline covers of the replay fill
     - Start a replay from R with a nak, then send nak(R) and, in another
       run, nak(R + 1) while the first replayed beat is still in the
       pipeline.
     - nak(R) starts nothing. nak(R + 1) restarts the replay at R + 1 after
       the 8 beats of the replayed flit in progress.

Broken copies
-------------

Each property was seen to fail once on a broken copy. The states are those
explored up to the failure.

.. list-table::
   :header-rows: 1

   * - Case
     - Broken rule
     - Failure
     - States
   * - ``link_accepts_flit_ahead``
     - B accepts a flit ahead of ESEQ
     - data
     - 55
   * - ``link_nak_acknowledges_named_flit``
     - nak(s) acts as ack(s)
     - order
     - 69
   * - ``link_window_off_by_one``
     - A new flit with WINDOW unacknowledged
     - ownership (slot written)
     - 1,856
   * - ``link_nak_every_flit_ahead``
     - B naks every flit ahead of ESEQ
     - bounded nak (second nak)
     - 316
   * - ``link_nak_kept_after_accept``
     - Scheduled nak kept after the accept
     - bounded nak (nak outside its gap)
     - 28
   * - ``link_replay_takes_credit``
     - A replayed flit takes a credit
     - credits
     - 19
   * - ``link_timer_stops_with_window_full``
     - Timer counts only while the window has room
     - progress (liveness)
     - 693,868
   * - ``link_every_nak_restarts``
     - A acts on every nak
     - covers of the ignored nak only
     - 1,583,941
   * - ``link_timeout_after_round_trip``
     - Timer fires only on a quiet link
     - covers of the ignored nak only
     - 487,016
   * - ``pipeline_no_nak_bypass``
     - Flit start does not see the nak
     - latency (14 cycles)
     - 9,894
   * - ``pipeline_nak_cuts_flit``
     - A replay request ends the flit in progress
     - data (beat read before it was written)
     - 747
   * - ``pipeline_replay_reads_next_slot``
     - Replay address one slot off
     - data
     - 11,556
   * - ``pipeline_write_after_address_register``
     - New beats written from stage 2
     - ownership (read and write meet)
     - 3,997
   * - ``pipeline_window_off_by_one``
     - A new flit with WINDOW unacknowledged
     - ownership (slot taken)
     - 220,337
   * - ``pipeline_restart_keeps_pointer``
     - A later nak moves R but not the pointer
     - order (replay starts elsewhere)
     - 243,136
