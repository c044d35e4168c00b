# Gwadar-D2DX

Gwadar-D2DX is one port of a die-to-die link exerciser: one side of a
256-byte flit adapter over an x16 module, with CRC per flit, go-back-N
replay with ack and nak in the flit header, credits for four protocol
queues, a script engine that injects faults at programmed flit numbers,
and capture of received beats. It is the flat block `d2dx_port`, written
in SystemVerilog and implemented on ASAP7 in OpenROAD-flow-scripts at a
1.0625 GHz core clock, with 16 fakeram macros.

![Placed layout, run place-3](runs/layout_placed.png)

The design is **not signed off**. This is the trial netlist: the RTL,
testbench, models, constraints and the flow through placement are in; the
open items are listed below and in `tb/pending`.

## Targets and results

Bench figures come from `signoff run --only lock,design,bench` on commits
`b2163cb` to `4c9328e` (unchanged over them); layout figures name their
run and commit in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, weaker direction | at least 32.0 GB/s | 32.0 GB/s | bench `test=workload` |
| Lane pin to destriped beat | at most 10 core cycles | 8.15 cycles (worst release offset) | bench `test=latency` |
| Nak to first replayed beat | at most 8 core cycles | 6 cycles (nak at a flit boundary) | bench `test=latency` |
| Setup slack at SS after placement | within about 5% of 941 ps (-47 ps) | -260 ps (TNS -13.7 ns) | place-3 on `f108954`, runs/README.rst |
| Cells after synthesis | ceiling 100,000 (planned about 50,000) | 75,662 at `DESKEW_DEPTH` 6 | place-2, runs/trial_synthesis.rst |
| Utilization over the L-shaped core | 52% | 50.0% after detailed placement | place-2, runs/README.rst |
| Gray bus launch to first stage | at most 600 ps | not measured yet | |
| Clock skew and insertion | 80 ps, 350 ps | not built yet | |
| Static IR drop | at most 3% | not measured yet | |
| SLVT share | at most 35% of cells | not measured yet | |

## Closed and open

Closed:

- Specification, interface, implementation, integration notes and the
  design review table in `doc/`.
- Python reference model with 40 tests, and Murphi models of the replay,
  ack/nak and credit protocol and of the nak-to-replay pipeline
  (`make model`; their findings are in the specification).
- RTL of every unit at full size, with `DESKEW_DEPTH` set to 6.
- The self-checking bench: all 11 runs pass under the sign-off tool,
  including deskew across the full range, each reset alone and at its
  minimum length, lane shift and the far-side cases.
- Constraints for modes `func` and `shift`, the flow hooks through
  placement, and the floorplan check. `signoff run --early` passes its
  sdc, constrained, exceptions and placement checks.

Open:

- Setup timing after detailed placement is -260 ps against about -47 ps.
  The worst groups are the hub-to-lane lockstep read on core_clk, the
  credit and PRBS logic behind the lane room check, and the tx_clk
  lockstep read decision. Two RTL changes made after place-3 (`909303e`,
  `4bf7406`) shorten those paths on their units alone but have not been
  placed yet.
- Mutants: 23 of 30 caught against a bar of 85% (RTL `4bf7406`, bench
  `4c9328e`); the seven survivors stand in `tb/pending` and each needs a
  better bench test.
- The flop count (16,766) exceeds 16 scan chains of 1,000 flops.
- With one lane shifted by the whole `DESKEW_DEPTH`, the link carries
  0.854 of full rate (see the specification, FIFO depth).
- Scan insertion, clock trees, routing, GDS, the Gray bus report, IR drop,
  SLVT share and a full sign-off run have not been made, and RTL freeze
  has not been declared.

## Using the repository

You need the tools of this machine: OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator 5,
Python 3.11 with pytest, and the sign-off command `signoff`, which is the
project's sign-off tool. `make model` also needs Rumur.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command that CI runs: pytest, `signoff run --only lock,design,bench,mutants`, the flow through global placement, the floorplan check and its two bad inputs, and `signoff run --early` |
| `make place` | Synthesis, floorplan and placement in `build/orfs` |
| `make model` | The Murphi models and their broken copies, outside CI |
| `make signoff` | The whole flow and a full sign-off run |

The design has one level, so flat timing across a hierarchy does not
apply to it.
