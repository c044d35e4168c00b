Gwadar-D2DX interface
=====================

This document gives what you see at the ports and registers of
``d2dx_port``. The behaviour behind them is in *Gwadar-D2DX port
specification*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.0625 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - Configuration clock, core_clk / 2, edge-aligned
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Configuration and AXI reset, active low
   * - ``rx_clk``
     - in
     - 16
     -
     - Forwarded receive clock of each lane, 1.0 GHz
   * - ``rx_rst_n``
     - in
     - 1
     - async
     - Reset of the 16 receive lanes, active low
   * - ``rx_data``
     - in
     - 256
     - rx_clk[k]
     - Lane k is bits 16k+15 to 16k
   * - ``rx_valid``
     - in
     - 16
     - rx_clk[k]
     - Lane k word valid
   * - ``tx_clk``
     - in
     - 1
     -
     - Transmit clock from the PHY, 1.0 GHz
   * - ``tx_rst_n``
     - in
     - 1
     - async
     - Transmit reset, active low
   * - ``tx_data``
     - out
     - 256
     - tx_clk
     - Lane k is bits 16k+15 to 16k
   * - ``tx_valid``
     - out
     - 16
     - tx_clk
     - Lane k word valid
   * - ``s_axi_*``
     - in/out
     -
     - cfg_clk
     - AXI4-Lite subordinate, below
   * - ``cfg_irq``
     - out
     - 1
     - cfg_clk
     - Interrupt, active high, level
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan shift clock, 100 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 selects scan_clk at every clock root and bypasses the reset
       synchronizers
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - Shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - scan_clk
     - Scan chains, stitched after synthesis. ``scan_out`` is described
       below the table.

The AXI4-Lite signals are ``awaddr[15:0]``, ``awvalid``, ``awready``,
``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``, ``wready``, ``bresp[1:0]``,
``bvalid``, ``bready``, ``araddr[15:0]``, ``arvalid``, ``arready``,
``rdata[31:0]``, ``rresp[1:0]``, ``rvalid`` and ``rready``, each with the
prefix ``s_axi_``. There are no protection signals. Every register and
window word is 32 bits wide and word-aligned, so ``awaddr[1:0]`` and
``araddr[1:0]`` are ignored.

Lane word timing. ``rx_data`` and ``rx_valid`` of lane k are sampled on the
rising edge of ``rx_clk[k]``. ``tx_data`` and ``tx_valid`` change on the
rising edge of ``tx_clk``. An idle transmit word has ``tx_valid`` low and
data zero.

Scan outputs. ``scan_out`` is 0 in the RTL and in the synthesized netlist.
After scan insertion, ``scan_out[k]`` is driven by a latch behind the last
flop of chain k. The latch is transparent while that flop's clock is low,
so ``scan_out[k]`` changes after the falling edge and holds through the
next rising edge. Sample it late in the low phase, before the rising edge
that shifts the chain. It is never unknown once reset has acted, except where a chain ends in a
data flop without reset, which is defined only after the logic first loads
it. The value is meaningful only in shift, with ``scan_mode`` and
``scan_en`` high.

AXI4-Lite behaviour
-------------------

The subordinate serves one access at a time. A write is accepted when
``awvalid`` and ``wvalid`` are both high: ``awready`` and ``wready`` rise
together for one cycle. A read is accepted when ``arvalid`` is high. When a
write and a read are both waiting in the same cycle, the write goes first.
Every access gets exactly one response. ``bvalid`` or ``rvalid`` is high
at the first rising edge of cfg_clk after the handshake for a register
not marked *core*, and by the fourth for a core register or window
access, or by the sixth when a core reset ends the access.

.. list-table:: Responses
   :header-rows: 1

   * - Response
     - When
   * - OKAY (0)
     - Normal access. A write to a read-only register is ignored and
       answered OKAY.
   * - SLVERR (2)
     - A write with ``wstrb`` other than 0xF. An access to a core resource
       (marked *core* below) while the core is in reset, or accepted after
       the core reset asserts, and possibly one accepted before it (see
       Where requests meet). A script window access while the script
       engine runs. A capture window access while capture is armed.
   * - DECERR (3)
     - An address that maps to nothing. Reads return 0.

Reset. ``cfg_rst_n`` is the AXI reset and must be asserted together with
the reset of the connected fabric port. While it is low, every ready and
valid output is low. An access in flight when it asserts is abandoned and
gets no response. With a request waiting, ready first rises after the
third rising edge of cfg_clk after ``cfg_rst_n`` rises, so the earliest
handshake is at the fourth.

Registers
---------

Addresses are byte addresses. Registers are 32 bits wide. Reserved bits
read 0 and are ignored on write. *core* marks a core resource.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0xD2D00100
     - Block identifier and version
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0x000000F0
     - 0 ``LINK_ENABLE``, 1 ``TX_DATA_ENABLE``, 2 ``SCRIPT_ENABLE``,
       7:4 ``QUEUE_ENABLE``
   * - 0x0008
     - ``STATUS``
     - RO
     -
     - 1:0 link state (0 ``DISABLED``, 1 ``TRAIN``, 2 ``UP``),
       2 receiver aligned, 3 far side aligned (last status received),
       4 core in reset, 5 script running, 6 capture armed, 7 capture done,
       8 replay in progress, 22:16 unacknowledged flits (0 to 64)
   * - 0x000C
     - ``EVENT_STATUS``
     - W1C
     - 0
     - 0 ``EB_OVERFLOW``, 1 ``SKEW_RANGE``, 2 ``CRC_ERROR``,
       3 ``PROTOCOL_ERROR``, 4 ``SCRIPT_ERROR``, 5 ``REPLAY_TIMEOUT``,
       8 ``CAPTURE_DONE``, 9 ``SCRIPT_DONE``, 10 ``LINK_UP``,
       11 ``LINK_DOWN``
   * - 0x0010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Same bits as ``EVENT_STATUS``. ``cfg_irq`` is high while any
       enabled event bit is set.
   * - 0x0014
     - ``LANE_OVERFLOW``
     - W1C
     - 0
     - 15:0 sticky elastic buffer overflow of each lane
   * - 0x0018
     - ``PRBS_SEED``
     - RW
     - 0x7FFFFFFF
     - 30:0 seed
   * - 0x001C
     - ``CREDIT_POOL``
     - RW
     - 0x10101010
     - Byte q is the pool of queue q. The rule for writing it is in
       *Gwadar-D2DX port specification*, Credits.
   * - 0x0020
     - ``CREDIT_AVAILABLE``
     - RO, core
     -
     - Byte q is the credits now available for queue q
   * - 0x0024
     - ``REPLAY_TIMEOUT``
     - RW
     - 0x00000400
     - 15:0 core cycles; values below 64 act as 64
   * - 0x0028
     - ``RETRAIN_LIMIT``
     - RW
     - 0x00000004
     - 3:0 flits in a row failing CRC that force a new alignment search;
       0 never
   * - 0x0030
     - ``TX_FLIT_COUNT``
     - RO, core
     -
     - Flits started since the script engine last started, or since the
       core reset if it has not started since
   * - 0x0034
     - ``TX_DATA_COUNT``
     - RO, core
     -
     - New DATA flits sent
   * - 0x0038
     - ``RX_FLIT_COUNT``
     - RO, core
     -
     - Flits that passed CRC
   * - 0x003C
     - ``RX_DATA_COUNT``
     - RO, core
     -
     - DATA flits accepted
   * - 0x0040
     - ``CRC_ERROR_COUNT``
     - RO, core
     -
     - Flits that failed CRC
   * - 0x0044
     - ``NAK_SENT_COUNT``
     - RO, core
     -
     - Naks sent
   * - 0x0048
     - ``NAK_RECEIVED_COUNT``
     - RO, core
     -
     - Naks received in flits that passed CRC
   * - 0x004C
     - ``REPLAY_COUNT``
     - RO, core
     -
     - Replays started
   * - 0x0050
     - ``TIMESTAMP``
     - RO, core
     -
     - Core cycle counter
   * - 0x0054
     - ``NAK_RX_TIME``
     - RO, core
     -
     - Time stamp of the last received nak's CRC pass
   * - 0x0058
     - ``REPLAY_TIME``
     - RO, core
     -
     - Time stamp of the last replay's first FIFO write
   * - 0x005C
     - ``SEQ_STATE``
     - RO, core
     -
     - 7:0 NSEQ, 15:8 OSEQ, 23:16 ESEQ
   * - 0x0060
     - ``LANE_DELAY_LO``
     - RO, core
     -
     - 4 bits a lane, lanes 0 to 7: trained delay tap
   * - 0x0064
     - ``LANE_DELAY_HI``
     - RO, core
     -
     - Lanes 8 to 15
   * - 0x0068
     - ``LANE_SHIFT_LO``
     - RO, core
     -
     - 4 bits a lane, lanes 0 to 7: total transmit shift
   * - 0x006C
     - ``LANE_SHIFT_HI``
     - RO, core
     -
     - Lanes 8 to 15
   * - 0x0070
     - ``SCRIPT_STATUS``
     - RO, core
     -
     - 8:0 entry index, 9 running, 10 done, 31:16 ``MISSED``
   * - 0x0080
     - ``CAPTURE_CONTROL``
     - RW
     - 0
     - 0 ``ENABLE``, 15:8 ``TRIGGER_MASK`` (event tag bits),
       24:16 ``POST_COUNT``
   * - 0x0084
     - ``CAPTURE_STATUS``
     - RO, core
     -
     - 0 armed, 1 triggered, 2 done, 12:4 entry written at the trigger,
       24:16 next entry to be written
   * - 0x0088
     - ``CAPTURE_TRIGGER``
     - WO, core
     -
     - Writing 1 to bit 0 raises event tag bit 6. Reads return 0.

``CAPTURE_CONTROL.ENABLE`` and ``CONTROL.SCRIPT_ENABLE`` start their unit on
a rise from 0 to 1. Clearing ``SCRIPT_ENABLE`` stops the script engine, and
clearing ``ENABLE`` stops capture. ``DONE`` stays set until capture is
enabled again.

``LINK_UP`` is set on every entry to ``UP``, and ``LINK_DOWN`` when the
link leaves ``TRAIN`` or ``UP`` for ``DISABLED`` (not on a change from
``UP`` to ``TRAIN``).

Memory windows
--------------

.. list-table::
   :header-rows: 1

   * - Addresses
     - Window
     - Access
   * - 0x4000 to 0x4FFF
     - Script entry e at 0x4000 + 8e (bits 31:0) and 0x4004 + 8e
       (bits 63:32)
     - RW, core, only while the script engine is stopped
   * - 0x8000 to 0xFFFF
     - Capture entry e at 0x8000 + 64e: word w (0 to 7) is beat bits
       32w+31 to 32w, word 8 is the time stamp and tag, words 9 to 15
       read 0
     - RO, core, only while capture is not armed

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AXI write and AXI read in the same cycle
     - The write is served first.
   * - AXI access to the script window while the engine runs
     - SLVERR. The engine owns the memory until it stops.
   * - AXI access to the capture window while capture is armed
     - SLVERR. Capture owns the memory until it stops.
   * - AXI write of ``SCRIPT_ENABLE`` or ``CAPTURE_CONTROL`` while a
       window access is in flight
     - The access completes first, since one access is served at a time.
   * - Replay read and replay write
     - Never in one cycle: every access goes through one address
       register, and the builder either writes a new flit or reads a
       replayed one in each cycle.
   * - Lane shift against a flit in progress
     - The shift is made at the next flit boundary, before the flit that
       the entry names. A flit in progress is never split.
   * - Nak received during a replay
     - Acts only if it names a point later than the start of the replay in
       progress. Otherwise it is ignored (its ack part still applies).
   * - Nak received inside a transmit flit
     - The flit in progress completes, and the replay starts at the next
       boundary.
   * - Script entry and replay at the same flit boundary
     - The entry fires on the replayed flit, since ``TX_FLIT_COUNT``
       counts replayed flits too.
   * - Core reset during an AXI access to a core resource
     - An access accepted after the core reset asserts ends with SLVERR.
       One accepted before it asserts may end with OKAY or SLVERR. The
       data of an OKAY read was taken before the reset. A script window
       write that ends with SLVERR may or may not have stored its half of
       the entry, and the other half is kept either way.
   * - rx or tx reset during an AXI access
     - No effect. No register or window needs the rx or tx domain.
   * - cfg reset during an AXI access
     - The access is abandoned without a response.
