Trial placement
===============

Runs place-2 and place-3 took the whole RTL through synthesis, floorplan,
global placement, placement repair and detailed placement with the flow in
``flow/``, 8 threads, at the slow corner in mode ``func``. Slack comes from
the flow's timer with placement parasitics and ideal clocks. place-3 is
commit ``f108954`` with the flow of ``d46441d`` (lane regions at 60%
density).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Utilization over the L
   * - place-2
     - global placement
     - -240
     - -13.5
     -
   * - place-2
     - detailed placement
     - -262
     - -28.9
     - 50.0%
   * - place-3
     - global placement
     - -488
     - -55.9
     -
   * - place-3
     - placement repair
     - -209
     - -10.7
     -
   * - place-3
     - detailed placement
     - -260
     - -13.7
     - 53.2%

The floorplan check passes on place-3 (pins in lane order, nothing in the
notch, macros R0 or MY with 10.93 um channels, every lane cell inside its
region). ``signoff run --early`` on place-2's global placement passes sdc
(41 items), constrained (19) and exceptions (3), with 37,502 timed
endpoints and 2,420 excepted by the 14 exceptions.

Worst endpoints of place-3 on core_clk (229 violating endpoints)::

   u_rx_align.read_enable$_SDFF_PN0_/D                -260.12
   gen_lane[13].u_rx_lane.rd_ptr[1]$_SDFFE_PP0P_/D    -185.42
   gen_lane[13].u_rx_lane.rd_gray[1]$_SDFFE_PP0P_/D   -183.11

.. list-table:: Violating endpoints of place-3 by group
   :header-rows: 1

   * - Registers
     - Endpoints
     - Worst (ps)
   * - gen_lane[k].u_rx_lane.lane_word
     - 43
     - -138
   * - u_capture.mem_rdata
     - 32
     - -27
   * - u_tx_path.u_prbs.state
     - 31
     - -145
   * - u_tx_path.u_retry.consumed
     - 24
     - -81
   * - gen_lane[k].u_rx_lane.rd_gray, rd_ptr
     - 27
     - -185
   * - u_tx_path.u_pipeline.stage_a
     - 12
     - -109

Diagnosis. The largest group is the lockstep read loop of the receive
lanes: each lane's flags travel to u_rx_align at the hub, the read
decision is registered there and fans out again to about 190 loads in
each of the 16 lanes, the lanes of the notch strips lying up to 150 um
away. Inside the lane, the binary read pointer drove a 16:1 mux built as a
chain of AO21 cells. The transmit group starts at each lane's free count,
which crosses the die into the room check, the flit-start decision and its
fan-out. Two 600 ps word bounds (entry to lane_word) also missed by 15 ps.

Fixes since place-3, not yet placed. ``909303e`` gives the receive lane
Gray compares for its flags and a one-hot entry select (lane alone:
flags 546 to 244 ps, into lane_word 573 to 262 ps). ``4bf7406`` counts
consumed credits from a registered start and decodes the capture read
source at the request (consumed -25 to +427 ps, capture read 669 to 394 ps
arrival, units alone). A registered lane room check was tried and left
out, because it cost throughput with shifted lanes. Still open: the fan-out
of the read decision to the lanes, which needs either a copy per lane that
synthesis keeps or buffering and cloning in repair, and the PRBS state and
builder stage behind the lane room check.

Not run: clock trees, routing, hold, the Gray bus report, IR drop, SLVT
share.
