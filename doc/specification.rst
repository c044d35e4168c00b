Gwadar-D2DX port specification
==============================

Gwadar-D2DX is one port of a die-to-die link exerciser. It acts as one side
of a 256-byte flit adapter over an x16 module: it builds flits with a PRBS
payload and a CRC, stripes them over 16 transmit lanes, deskews and checks
the far side's flits on 16 receive lanes, and runs go-back-N replay with
ack and nak in the flit header and credits for four protocol queues. A
script engine injects faults at programmed flit numbers, and a capture
unit records received beats. You configure the port over AXI4-Lite.

The block is the flat module ``d2dx_port``. The port list, the register
map and the ordering rules at shared resources are given in *Gwadar-D2DX
interface*. The floorplan, clock trees and flow are described in
*Gwadar-D2DX implementation*.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Contents
   * - Receive lane front end (16)
     - rx_clk[k], core_clk
     - Input register, 16-entry elastic buffer with 5-bit Gray pointers,
       deskew delay of ``DESKEW_DEPTH`` + 2 beats
   * - Receive alignment
     - core_clk
     - Lockstep read of the 16 elastic buffers, marker search, per-lane
       delay select
   * - Destripe and CRC check
     - core_clk
     - 256-bit beat, flit framing, CRC check, header decode
   * - Link controller
     - core_clk
     - Training handshake, link state, link-down handling
   * - Transmit flit builder
     - core_clk
     - Header, PRBS payload, CRC, new or replay select, fault injection,
       stripe
   * - Transmit lane FIFO (16)
     - core_clk, tx_clk
     - FIFO with Gray pointers, lockstep read, output register
   * - Retry and credit controller
     - core_clk
     - Sequence numbers, ack and nak, replay pointer and timer, credit
       counters
   * - Replay buffer
     - core_clk
     - 64 flits in four fakeram_256x128
   * - Script engine
     - core_clk
     - 512 entries of 64 bits in two fakeram_256x64, bank clock gates
   * - Capture
     - core_clk
     - 512 beats in eight fakeram_256x64, time stamp and tag in two
       fakeram7_256x32, bank clock gates, trigger
   * - Configuration
     - cfg_clk
     - AXI4-Lite subordinate, registers, interrupt, memory windows

Flit format
-----------

A flit is 8 beats of 256 bits (256 bytes). Beat 0 carries the header in
bits 63:0. Beat 7 carries the CRC in bits 255:240. All other bits are
payload.

.. list-table:: Header, beat 0
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``type``
     - 0 NOP, 1 DATA; 2 and 3 are reserved
   * - 3:2
     - ``queue``
     - Protocol queue of a DATA flit (0 in a NOP)
   * - 11:4
     - ``seq``
     - Sequence number of a DATA flit (0 in a NOP)
   * - 13:12
     - ``ack_type``
     - 0 none, 1 ack, 2 nak; 3 is reserved
   * - 21:14
     - ``ack_seq``
     - Sequence number that the ack or nak names
   * - 29:22
     - ``credit_total[0]``
     - Credits returned for queue 0, running total modulo 256
   * - 37:30, 45:38, 53:46
     - ``credit_total[1..3]``
     - The same for queues 1 to 3
   * - 63:54
     - reserved
     - Sent as 0, ignored on receipt

A NOP flit carries no sequence number, is not stored for replay and is
never acknowledged. Its payload is zero. It keeps acks and credit totals
flowing when no DATA flit can be sent.

Payload
~~~~~~~

The payload of DATA flits comes from one PRBS-31 sequence,
x\ :sup:`31` + x\ :sup:`28` + 1, so that s[n] = s[n-28] xor s[n-31]. Each new
DATA beat takes the next 256 bits of the sequence, the first one in bit
255 and the last in bit 0. The header and CRC fields then overwrite their
bits. The generator is seeded from ``PRBS_SEED``: seed bit 30 is
s[-31] and seed bit 0 is s[-1]. A seed of zero is replaced by all ones. The
generator is loaded while ``CONTROL.LINK_ENABLE`` is 0 (once a DATA flit
in progress is finished) and by the core reset, and it advances only on new DATA beats, so a replayed flit carries
the payload that it first had.

CRC
~~~

The CRC is CRC-16 with the polynomial 0x8BB7
(x\ :sup:`16` + x\ :sup:`15` + x\ :sup:`11` + x\ :sup:`9` + x\ :sup:`8` +
x\ :sup:`7` + x\ :sup:`5` + x\ :sup:`4` + x\ :sup:`2` + x + 1), initial value
0xFFFF, no reflection and no final inversion. It covers the whole flit,
beat 0 first and bit 255 of each beat first, with the CRC field taken as
zero. CRC bit 15 is sent in bit 255 of beat 7. The receiver computes the
CRC the same way and compares it with the received field. Because the
field is taken as zero, an all-zero flit does not pass (its CRC is not
zero).

Striping
~~~~~~~~

Lane k carries bits 16k+15 to 16k of every beat, one 16-bit word per lane
per beat, with a valid bit. A beat whose lanes are all invalid is an idle
beat and carries nothing.

Transmit path
-------------

The builder makes one beat per core cycle while every lane FIFO has room.
Every new DATA beat is written to the replay buffer before CRC insertion
and fault injection. A replayed flit is read back from the replay buffer
and sent with a refreshed ``ack_type``, ``ack_seq`` and credit totals and a
new CRC. The flit types at each flit boundary are chosen in this order:

1. Training blocks while the link is in ``TRAIN`` (see below).
2. A replayed flit while a replay is in progress.
3. A new DATA flit when ``CONTROL.TX_DATA_ENABLE`` is 1, the window has
   room (fewer than 64 unacknowledged flits) and there is a next queue
   in round-robin order among ``CONTROL.QUEUE_ENABLE`` that has a credit.
4. A NOP flit otherwise.

The transmit FIFOs are read in lockstep in the tx_clk domain: all 16 lanes
give a word in the same tx_clk cycle when every FIFO holds one, and all 16
lanes send an idle word (``tx_valid`` low, data zero) otherwise. A lane
that has been shifted by N beats follows the lockstep read decision N
tx_clk cycles late, so that it stays N beats late in time, as wire skew
would be, through every stall, replay gap and rate-matching idle.

Lane shift
~~~~~~~~~~

A script entry can delay one lane by N whole beats. The shift is made at
a flit boundary, before the flit that the entry names: the builder stalls
for N cycles and writes N idle entries into that lane's FIFO alone. The
lane then stays N beats late, in time and not only in words, until a tx
or core reset empties the FIFOs.
Shifts add up per lane, and a shift that would take a lane's total above
``DESKEW_DEPTH`` is refused (``SCRIPT_ERROR``) and not made, since that
is the far side's whole correction range. The script engine then goes on
with the next entry. Training does not clear the FIFOs or the shift.

FIFO depth
~~~~~~~~~~

A lane that holds N extra entries leaves the others
depth - N entries. These must cover the pointer round trip of about 8
entries (write, two tx_clk synchronizer stages, read, two core_clk stages
and the full decision), so the depth is the next power of two at or above
``DESKEW_DEPTH`` + 8: 16 for a depth of 8 or less, 32 above it. A replay
gap does not add to this, because the lockstep read stops every lane
when any lane runs empty, and the shifted lane stops the same number of
cycles later, so it does not drain alone. The round trip leaves out the beats in flight in the builder's
pipeline (about 5), so with one lane shifted by the whole ``DESKEW_DEPTH``
of 6 the link carries 0.854 beats per tx_clk cycle instead of 1. Full rate
holds for a total shift of up to 4 beats.

Receive path
------------

Each lane writes its input register into its elastic buffer on every
rx_clk[k] cycle after its reset is released, with ``rx_valid[k]`` stored as
data, so lane skew stays in the data stream and never in the buffer fill.
The core side reads all 16 buffers in the same cycle once each holds an
entry, so the 6.25% rate surplus of core_clk shows as an idle read about
every 17 cycles. An overflow of any buffer sets the sticky
``LANE_OVERFLOW`` and ``EB_OVERFLOW`` bits and takes the link down once.
The sticky bits do not hold the link down.

Each lane's word then passes a delay line with taps from 0 to
``DESKEW_DEPTH`` + 2 beats. The lanes' reset releases can differ by up to
two beats, so two taps beyond ``DESKEW_DEPTH`` let the full wire skew range
of ``DESKEW_DEPTH`` beats (16 UI a beat) be corrected whatever the release
order. Receive alignment sets the taps during training.

Framing starts at the first valid beat after the last received training
block. From there every 8 valid beats form a flit, and idle beats are
skipped. A beat whose lanes disagree on valid, seen after alignment, is an
alignment error.

Training
--------

A training block is 32 beats in which every lane carries the same words:

.. list-table::
   :header-rows: 1

   * - Beat
     - Lane word
   * - 0
     - Marker, 0xB4E1
   * - 1
     - Status: bits 15:8 are 0xA5, bit 1 ``fresh``, bit 0 ``aligned``,
       the rest 0
   * - 2 to 31
     - 0x0000

Blocks are alike, so the search must not pair the markers of different
blocks. A search opens at the first marker on any lane and closes
``DESKEW_DEPTH`` + 2 slots later. A lane whose marker belongs to another
block would have to arrive at least 32 - (``DESKEW_DEPTH`` + 2) slots
away, which is 18 or more and so outside the window for every depth up to
12. A 16-beat block was too short for this: at a depth of 8 a spread of 6
to 10 beats could pair a lane with the previous block.

Alignment search. For each lane, receive alignment notes the read slot at
which the marker arrives within the search window. The lane whose marker arrives last gets tap 0,
and every other lane gets the difference in slots. If a lane shows no marker
within the window the search restarts and ``SKEW_RANGE`` is set. The
receiver is aligned once the markers of two successive blocks leave the
delay lines on all 16 lanes in the same slot. ``LANE_DELAY`` shows the
taps.

Link states. The link controller has three states.

.. list-table::
   :header-rows: 1

   * - State
     - Transmitter sends
     - Leaves when
   * - ``DISABLED``
     - Idle beats
     - ``LINK_ENABLE`` is 1 and no link-down condition holds: to ``TRAIN``
   * - ``TRAIN``
     - Training blocks, ``aligned`` = the receiver is aligned,
       ``fresh`` = a core reset since the last ``UP``
     - The receiver is aligned, the last status beat received in
       ``TRAIN`` while aligned had ``aligned`` = 1, and at least two whole
       blocks with ``aligned`` = 1 have been sent: to ``UP`` at the end of
       a block
   * - ``UP``
     - Flits
     - The receiver loses alignment, or a training block with
       ``aligned`` = 0 is received: to ``TRAIN`` at the end of the flit in
       progress

Every state goes to ``DISABLED`` on a link-down condition:
``LINK_ENABLE`` cleared, the rx or tx reset seen in the core domain, or an
elastic buffer overflow. A link-down condition cuts the flit or block in
progress on the wire. A cut DATA flit is kept whole in the replay buffer.
A nak in a cut header may already be counted in ``NAK_SENT_COUNT``, and
it is not sent again, because the far side replays from its oldest
unacknowledged flit when it enters ``UP``.

While the link is ``DISABLED`` the receiver is held with its alignment
and taps cleared, and it neither frames nor acts on far flits. Acks and
credit totals that arrive then are not used, so the replay after ``UP``
can resend flits that the far side already holds. On entering ``TRAIN``
from ``DISABLED`` the receiver starts a new search from tap 0. A change
from ``UP`` to ``TRAIN`` on a received ``aligned`` = 0 leaves the
receiver aligned, with its taps.

The receiver loses alignment, and starts a new search, on
``RETRAIN_LIMIT`` flits in a row that fail CRC, on an alignment error, or
when markers appear on eight or more lanes in one slot while it is
framing flits. A far side that retrains therefore sends markers that pull
this side into ``TRAIN`` as well. For the same reason the far side must
not send a flit with the marker word on eight or more lanes of one beat,
even in the payload of a DATA flit that passes CRC.

A training block with ``fresh`` = 1 received while this side is in
``TRAIN`` resets this side's sequence state in both directions, as a core
reset does (see Resets), because the far side restarts its sequence
numbers at 0. Counters, the time stamp, the script engine, capture, lane
shifts and the PRBS generator are kept, and the generator is not loaded.
A fresh block has no effect in ``UP``. ``fresh`` is set by the core
reset and cleared when the link enters ``UP``.

On entering ``UP`` with unacknowledged flits, the transmitter replays
from the oldest one.

Replay, ack and nak
-------------------

Sequence numbers are 8 bits and the window is 64 flits, so every
unacknowledged flit has its own replay slot (sequence number modulo 64)
and a window is always less than half the sequence space.

Receiver. The receiver keeps ESEQ, the sequence number it expects, and a
flag that a nak has been sent for the current gap.

.. list-table::
   :header-rows: 1

   * - Flit received
     - Action
   * - DATA passing CRC, ``seq`` = ESEQ
     - Accept. ESEQ advances, the gap flag clears, and the queue's
       returned-credit total advances by one.
   * - DATA passing CRC, ``seq`` - ESEQ in 1 to 127
     - Drop. Send nak(ESEQ) if the gap flag is clear, then set it.
   * - DATA passing CRC, ESEQ - ``seq`` in 1 to 128
     - Drop as a duplicate. The next ack repeats ESEQ - 1. Never nak.
   * - NOP passing CRC
     - No sequence action.
   * - Any flit failing CRC
     - Drop. Send nak(ESEQ) if the gap flag is clear, then set it.
   * - Reserved ``type`` or ``ack_type`` passing CRC
     - Drop and set ``PROTOCOL_ERROR``.

A nak is carried in exactly one outgoing header, the next one built. A
nak that is scheduled but not yet sent is dropped when the expected flit
is accepted first, since it would only start a needless replay. A
link-down condition also drops it and clears the gap flag. Every
other header carries ack(ESEQ - 1), or ``none`` before the first flit is
accepted after a sequence reset, or while a script entry withholds acks.
The ack, nak and credit fields of every flit that passes CRC are used,
DATA or NOP, in order or not.

Transmitter. The transmitter keeps NSEQ (next new sequence number), OSEQ
(oldest unacknowledged) and, while a replay is in progress, its start R.

- ack(s) with s in OSEQ to NSEQ - 1 moves OSEQ to s + 1. Other acks are
  stale and ignored.
- nak(s) acts first as ack(s - 1). It then starts a replay from s only if
  s lies in OSEQ to NSEQ - 1 and either no replay is in progress or s is
  later than R. A nak that names R or an earlier point belongs to the
  replay already under way and is ignored.
- A replay is in progress from its start until every flit that was
  unacknowledged at the start has been sent again.
- The replay timer counts core cycles while flits are unacknowledged and
  restarts on every advance of OSEQ and on every replay start. When it
  reaches ``REPLAY_TIMEOUT`` the transmitter replays from OSEQ, whatever
  the replay state, and sets ``REPLAY_TIMEOUT`` in ``EVENT_STATUS``.

One error therefore draws one nak: later out-of-order flits are dropped
silently until the missing flit arrives, and a lost nak or a corrupted
replay is recovered by the timer.

Credits
-------

Each of the four queues has a pool of credits, ``CREDIT_POOL``, that the
far side is taken to grant at a sequence reset (values above 128 read as
128). The transmitter counts the new DATA flits that it sends per queue
(``consumed``, modulo 256) and keeps the far side's latest returned-credit
totals (``far_total``). The credits available for a queue are
pool + far_total - consumed, modulo 256. A new DATA flit of a queue is
sent only with a credit. Replayed flits use no credit.

A write of ``CREDIT_POOL`` takes effect at once. It must not set a
queue's pool below that queue's credits in use (the old pool less
``CREDIT_AVAILABLE``), because the sum then wraps and the transmitter
spends credits that the far side never granted. You can write it safely
after the resets and before setting ``LINK_ENABLE``, or while every
queue's ``CREDIT_AVAILABLE`` equals its pool.

The receiver returns a credit as soon as it accepts a DATA flit, by
advancing that queue's running total. Since every header carries the
totals, a dropped or replayed header loses nothing: the next header that
passes CRC brings the current totals. With the link idle, every queue's
available credits return to its pool.

Script engine
-------------

The script memory holds 512 entries of 64 bits (entries 0 to 255 in bank
0, 256 to 511 in bank 1). Setting ``CONTROL.SCRIPT_ENABLE`` clears
``TX_FLIT_COUNT`` and ``SCRIPT_STATUS.MISSED`` and starts the engine at
entry 0. The engine prefetches each entry and fires it at the flit
boundary where ``TX_FLIT_COUNT`` equals the entry's flit number.
``TX_FLIT_COUNT`` is the number of flits (DATA, NOP or replayed) that the
builder has started since the script started, or since the core reset if
no script has started since. One entry fires per flit, so flit numbers
must rise from entry to entry. An entry whose number has already passed
when it is fetched is skipped and counted in ``SCRIPT_STATUS.MISSED``.

.. list-table:: Engine stop
   :header-rows: 1

   * - Stop
     - ``SCRIPT_STATUS`` after it
     - Event
   * - ``END`` entry, as soon as the entry before it has fired or been
       skipped (its flit number is not used)
     - Index of the ``END`` entry, done 1
     - ``SCRIPT_DONE``
   * - Entry 511 has fired or been skipped
     - Index 511, done 1
     - ``SCRIPT_DONE``
   * - ``SCRIPT_ENABLE`` cleared while the engine runs
     - Index and ``MISSED`` kept, done 0
     - None

.. list-table:: Script entry
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Flit number
   * - 34:32
     - Action: 0 END, 1 CORRUPT, 2 SHIFT, 3 WITHHOLD_ACK; 4 to 7 stop the
       engine with ``SCRIPT_ERROR``
   * - 38:35
     - CORRUPT, SHIFT: lane
   * - 41:39
     - CORRUPT: beat
   * - 57:42
     - CORRUPT: 16-bit XOR mask for that lane's word in that beat
   * - 42:39
     - SHIFT: beats, 1 to ``DESKEW_DEPTH``
   * - 50:35
     - WITHHOLD_ACK: number of flits, starting with the named one, whose
       header carries ``ack_type`` none instead of an ack (naks still go)
   * - 63:58
     - Reserved, 0

CORRUPT is applied after CRC insertion, so the far side sees a CRC error
unless the mask is zero. The replay buffer keeps the clean flit.

Capture
-------

Capture records the destriped beats as they reach the CRC checker, every
beat whose lanes are valid, training blocks included. Each entry holds the
256-bit beat and a 32-bit word: bits 23:0 are the time stamp (low bits of
``TIMESTAMP``) and bits 31:24 the event tag.

.. list-table:: Event tag
   :header-rows: 1

   * - Bit
     - Event
   * - 0
     - Beat 0 of a framed flit
   * - 1
     - A flit failed CRC
   * - 2
     - A nak was scheduled for sending
   * - 3
     - A flit that passed CRC carried a nak
   * - 4
     - The transmitter started a replay
   * - 5
     - A script entry fired
   * - 6
     - ``CAPTURE_TRIGGER`` was written
   * - 7
     - The link state changed

Bit 0 marks the beat itself. The other bits mark events of the cycle in
which the beat is captured, or of any cycle since the previous captured
beat, so no event is lost between beats. Setting ``CAPTURE_CONTROL.ENABLE`` arms capture, which
writes entries in a ring from entry 0. The first event that
``TRIGGER_MASK`` selects triggers it, and ``POST_COUNT`` more entries are
written before it stops with ``DONE``. The two banks (entries 0 to 255 and
256 to 511) each have a clock gate, open only while that bank is written or
read.

Time stamps. ``TIMESTAMP`` counts core_clk rising edges. Number the edges
from edge 0, the first at which the core reset synchronizer samples
``core_rst_n`` high. The counter reads k - 1 after edge k. A beat that
enters the destripe register at edge k carries time stamp k - 1.
``NAK_RX_TIME`` holds the time stamp of the edge that registers the CRC pass
of the last received nak, and ``REPLAY_TIME`` that of the edge that writes
the first replayed beat of the last replay into the lane FIFOs.

Configuration
-------------

The configuration block is an AXI4-Lite subordinate on cfg_clk with 16-bit
addresses and 32-bit data. cfg_clk is core_clk divided by two, edge-aligned,
so registers pass between the two domains as synchronous paths. The
registers and windows, and what happens when requests meet, are given in
*Gwadar-D2DX interface*.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - core_clk
     - 941.176 ps
     - Reference
   * - cfg_clk
     - 1882.353 ps
     - core_clk / 2, edge-aligned, synchronous
   * - rx_clk_0 to rx_clk_15
     - 1000 ps
     - No phase relation to any other clock or to each other
   * - tx_clk
     - 1000 ps
     - Unrelated
   * - scan_clk
     - 10 ns
     - Shift mode only

Frequency offset. The port has no rate compensation (no skip or insert),
so its reads set the bounds. The core reads the 16 elastic buffers
together, at most once a core cycle, so each rx_clk may run at any
frequency up to that of core_clk (62,500 ppm above 1.0 GHz at the nominal
core_clk). The reads follow the slowest lane, so the 16 rx_clk lanes must
have one frequency, as forwarded copies of the far transmitter's clock
do. A lane that runs d ppm faster than the slowest gains d entries a
millisecond and overflows after about 8, which takes the link down. The 8
are the 16 entries less a working fill of about 3, about 3 behind the
read pointer's synchronizer and up to 2 of reset release offset. The
transmit FIFOs set no bound on tx_clk, because the builder waits while a
FIFO is full and the read sends idle words while one is empty. Above the
core_clk frequency less than one beat goes out per tx_clk cycle.

In mode ``func`` every functional clock runs and ``scan_mode`` and
``scan_en`` are 0. In mode ``shift`` both are 1 and a clock mux at the root
of each of the 19 functional clocks selects scan_clk. Scan is full scan in
16 chains, from ``scan_in[k]`` to ``scan_out[k]``, balanced to within one
flop of each other. The rx and tx clocks
meet core_clk only at the 64 Gray pointer buses and at the synchronizers
of reset and quasi-static signals. Elastic buffer and FIFO words are read
across clocks only after their pointer has passed two synchronizer stages,
and are bounded to one reading-clock period.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and
released through a reset synchronizer in each clock that it serves. Every
other domain that must react to it sees it through an ordinary two-stage
synchronizer, so that both assertion and release reach its logic on a
clock edge and no state that keeps running is split. Registers behind the
reset synchronizers use synchronous reset. In shift mode the reset
synchronizers are bypassed, and the tester holds all four resets high
while it shifts.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What it keeps
   * - ``core_rst_n``
     - All core_clk state: link to ``DISABLED`` and ``fresh`` set, NSEQ,
       OSEQ and ESEQ to 0, replay buffer empty, credits to the pool,
       returned totals to 0, script and capture stopped, time stamp to 0,
       counters. Elastic buffer read sides and FIFO write sides, and
       through synchronizers their rx and tx sides.
     - Configuration registers
   * - ``cfg_rst_n``
     - Configuration registers to their defaults (so ``LINK_ENABLE`` is 0
       and the link goes down), the AXI interface. It is the AXI reset:
       accesses in flight are abandoned without a response.
     - Sequence numbers, replay buffer, credits
   * - ``rx_rst_n``
     - Input registers and elastic buffer write sides of all 16 lanes. In
       the core: link down, partial flit dropped, alignment and framing
       cleared, elastic buffer read sides reset. Training runs again in
       both directions.
     - Sequence numbers, replay buffer, credits, lane shifts
   * - ``tx_rst_n``
     - FIFO read sides and output registers (``tx_valid`` and ``tx_data``
       0). In the core: link down, the builder's flit position cleared, the
       partial flit dropped, FIFO write sides and lane shifts cleared.
       Training runs again in both directions.
     - Sequence numbers, replay buffer, credits

After an rx or tx reset the link retrains and the transmitter replays
every unacknowledged flit, so no accepted data is lost or repeated. A core
reset restarts the sequence numbers, and the far side follows through the
``fresh`` flag of training.

Minimum reset length. Each reset must be held low for at least 32 ns. That
covers a two-stage synchronizer and a reset synchronizer in the slowest
clock that it serves (cfg_clk, 1.88 ns) several times over, and an AXI
access to a core resource, which a core reset ends within six cfg_clk
cycles of its handshake.

No port accepts a transfer while the logic behind it is in reset. Every
AXI ready is gated by the synchronized cfg reset, so it falls as
``cfg_rst_n`` asserts. An access to a core resource while the core is in
reset, or accepted after the core reset asserts, ends with SLVERR. One
accepted before it asserts may end with OKAY or SLVERR. An rx or tx reset
does not affect a register or window access.

Latency
-------

Both bounds hold without contention and are measured by the testbench in
core cycles.

.. list-table:: Lane pin to destriped beat at the CRC checker (bound 10)
   :header-rows: 1

   * - Step
     - Core cycles
   * - Input register, elastic buffer write and Gray pointer, on rx_clk
     - 2.13 (two rx cycles)
   * - Phase to the first synchronizer stage, then the second stage
     - up to 1, then 1
   * - Read decision register in the hub
     - 1
   * - Lockstep read into the lane output register
     - 1
   * - Deskew delay at its minimum (tap 0)
     - 0
   * - Destripe register at the CRC checker
     - 1
   * - Wait for the latest lane, release offset of up to two beats
     - up to 2.13
   * - Total, worst case
     - 9.26

The worst case counts the two-beat release offset in full, which leaves
no room for a repeater register between a lane and the hub.

.. list-table:: Nak passing CRC to first replayed beat in the lane FIFOs (bound 8)
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - CRC of the flit that carries the nak passes, and the builder is held
       at the flit boundary
   * - 1
     - Replay start address reaches the macros
   * - 2
     - Macro read data registered next to the macros
   * - 3
     - Bank mux, replay beat register at the hub
   * - 4
     - Header refresh and CRC stage
   * - 5
     - Fault injection and stripe register
   * - 6
     - Lane FIFO write

The CRC pass of a nak goes straight to the builder's flit-start decision,
so no new flit starts at that boundary. A nak that arrives inside a
transmit flit waits for the end of that flit, and the bound then counts
from the flit boundary at which the builder could first act on it (up to 7
cycles after the CRC pass). Every replay buffer access, write or read,
goes through one address register in one pipeline slot, so a read and a
write never meet in one cycle. Two cycles are left for a rate-matching
stall.

Sizing
------

``DESKEW_DEPTH`` (6 to 12, planned 8) is the sizing parameter. Each step
adds 272 flops (17 bits in 16 lanes) and their read muxes, and a depth above
8 doubles the transmit FIFOs. Synthesis gave 77,587 cells at a depth of 8
and 75,662 at 6, both well above the planned 50,000, so the depth is 6,
the value nearest the plan. The skew range is then 6 beats (96 UI) of
wire skew, plus two beats of reset release offset.
