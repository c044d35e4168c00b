#!/usr/bin/env bash
# Four-state gate simulation after reset
set -euo pipefail
trap 'echo "fourstate: FAIL unexpected error at line $LINENO"' ERR
cd "$(dirname "$0")/.."

FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
RESULTS=build/orfs/results/asap7/d2dx_port/base
BENCH=tb/fourstate/d2dx_fourstate_tb.sv
NETLIST=
CHAINS=
FLUSH_SHORT=0
WORK=build/fourstate
EXPECT_FAIL=0
PLUSARGS=()

usage() {
  echo "usage: scripts/fourstate_sim.sh [--netlist FILE] [--chains FILE [--flush-short]] [--work DIR] [--expect-fail] [+plusarg ...]"
  echo "  The netlist defaults to $RESULTS/6_final.v, or 1_2_yosys.v while there is no final one."
  echo "  With a chain file, the run is a scan flush from power-up as long as the longest chain,"
  echo "  or one cycle shorter with --flush-short, in place of the reset run."
  echo "  Plusargs go to the bench: +omit_reset=core|cfg|rx|tx, +reset_ns=N, +cycles=N."
}

fail() {
  echo "fourstate: FAIL $*"
  exit 1
}

# read the options
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) NETLIST="$2"; shift 2 ;;
    --chains) CHAINS="$2"; shift 2 ;;
    --flush-short) FLUSH_SHORT=1; shift ;;
    --work) WORK="$2"; shift 2 ;;
    --expect-fail) EXPECT_FAIL=1; shift ;;
    +*) PLUSARGS+=("$1"); shift ;;
    -h|--help) usage; exit 0 ;;
    *) usage; fail "unknown argument $1" ;;
  esac
done

if [ -z "$NETLIST" ]; then
  NETLIST="$RESULTS/6_final.v"
  [ -s "$NETLIST" ] || NETLIST="$RESULTS/1_2_yosys.v"
fi

# check tools and inputs
CELLS="$FLOW_HOME/platforms/asap7/verilog/stdcell"
MEMORIES="$FLOW_HOME/platforms/asap7/verilog"
CELL_FILES=(asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
MEMORY_FILES=(fakeram_256x128.v fakeram_256x64.v fakeram7_256x32.v)
for tool in iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$NETLIST" "$BENCH" "${CELL_FILES[@]/#/$CELLS/}" "${MEMORY_FILES[@]/#/$MEMORIES/}"; do
  [ -s "$file" ] || fail "missing or empty input $file"
done
echo "fourstate: netlist $NETLIST"

# take the flush length from the longest chain
# Lockup latches pass data in the same cycle, so only the scan flops count,
# except a latch at a chain's tail. The bench reads scan_out in the time
# step of the falling edge, when that latch has only just opened, so it
# sees the bit of the cycle before and the chain needs one cycle more.
if [ -n "$CHAINS" ]; then
  [ -s "$CHAINS" ] || fail "missing or empty chain file $CHAINS"
  LONGEST=$(awk '$4 ~ /^SDF/ { flops[$1]++ }
    { if (!($1 in last) || $2 > last[$1]) { last[$1] = $2; tail[$1] = ($4 ~ /^DLL/) } }
    END { for (chain in flops) if (flops[chain] + tail[chain] > most) most = flops[chain] + tail[chain]; print most + 0 }' "$CHAINS")
  FLOPS=$(awk '$4 ~ /^SDF/ { flops[$1]++ } END { for (chain in flops) if (flops[chain] > most) most = flops[chain]; print most + 0 }' "$CHAINS")
  [ "$FLOPS" -gt 0 ] || fail "no scan flops in $CHAINS"
  FLUSH=$((LONGEST - FLUSH_SHORT))
  PLUSARGS+=("+flush_cycles=$FLUSH")
  echo "fourstate: longest chain $FLOPS flops in $CHAINS, $LONGEST cycles to its scan_out as the bench reads it, flush of $FLUSH cycles"
fi
echo "fourstate: work folder $WORK"
mkdir -p "$WORK/cells" "$WORK/memories"

# make the cell models
# The kit has RVT models only, so the LVT and SLVT models are renamed
# copies. Every flop and latch output, the clock gates' aside, gets 10 ps,
# because the clock tree and clock gates have no delay here and would
# otherwise race the data.
MODELS=()
for file in "${CELL_FILES[@]}"; do
  sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.01) (\2, \3);/' "$CELLS/$file" > "$WORK/cells/R_$file"
  for flavour in L SL; do
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$WORK/cells/R_$file" > "$WORK/cells/${flavour}_$file"
  done
  MODELS+=("$WORK/cells/R_$file" "$WORK/cells/L_$file" "$WORK/cells/SL_$file")
done
DELAYED=$(grep -c 'buf #(0.01)' "$WORK/cells/R_asap7sc7p5t_SEQ_RVT_TT_220101.v" || true)
[ "$DELAYED" -gt 0 ] || fail "no flop outputs found to delay in the kit's sequential models"
echo "fourstate: cell models for L, R and SL made, $DELAYED flop and latch outputs delayed"

# add empty modules for physical-only cells that have no model
grep -h '^module' "${MODELS[@]}" | sed -E 's/^module ([A-Za-z0-9_]+).*/\1/' | sort -u > "$WORK/cells/defined.txt"
{ grep -ohE '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*_ASAP7_75t_(L|R|SL)\b' "$NETLIST" || true; } | tr -d ' \t' \
  | sort -u | comm -23 - "$WORK/cells/defined.txt" | sed -e 's/^/module /' -e 's/$/;\nendmodule/' > "$WORK/cells/physical.v"
MODELS+=("$WORK/cells/physical.v")
echo "fourstate: $(grep -c '^module' "$WORK/cells/physical.v" || true) physical-only masters without a model given empty modules"

# make the memory models
# The kit's fakeram models keep their unknown-address and unknown-enable
# behaviour (the whole array goes unknown). Their specify block is dropped,
# since Icarus cannot parse it, and a write stores the data instead of
# ORing it into the old word, which would keep a never-written word unknown.
for file in "${MEMORY_FILES[@]}"; do
  sed -e '/^\s*specify/,/^\s*endspecify/d' -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$MEMORIES/$file" > "$WORK/memories/$file"
  grep -q 'mem\[addr_in\] <= wd_in;' "$WORK/memories/$file" || fail "write statement not found in $MEMORIES/$file"
  ! grep -q 'specify' "$WORK/memories/$file" || fail "specify block left in $WORK/memories/$file"
  MODELS+=("$WORK/memories/$file")
done
echo "fourstate: memory models for ${MEMORY_FILES[*]} made"

# compile
START=$SECONDS
echo "fourstate: compiling with $(iverilog -V 2>&1 | head -n 1)"
if ! iverilog -g2012 -o "$WORK/fourstate.vvp" -s d2dx_fourstate_tb \
    "$BENCH" "$NETLIST" "${MODELS[@]}" > "$WORK/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$WORK/compile.log" | head -n 20
  fail "compile error, see $WORK/compile.log"
fi
# The kit's models hold edge-sensitive ifnone paths that Icarus does not
# support. They sit in specify blocks, which this zero-delay run ignores.
echo "fourstate: compiled in $((SECONDS - START)) s ($(grep -c "sorry: ifnone" "$WORK/compile.log" || true) specify paths skipped)"

# simulate
START=$SECONDS
echo "fourstate: running ${PLUSARGS[*]:-with default plusargs}"
set +e
vvp -n "$WORK/fourstate.vvp" "${PLUSARGS[@]}" > "$WORK/run.log" 2>&1
STATUS=$?
set -e
grep "^fourstate:" "$WORK/run.log" || true
echo "fourstate: simulated in $((SECONDS - START)) s"
WARNINGS=$(grep -c "^warning: ce_in=1" "$WORK/run.log" || true)
echo "fourstate: $WARNINGS memory accesses with an unknown address or write enable, see $WORK/run.log"

# verdict
if [ "$STATUS" -ne 0 ]; then
  fail "simulator exit status $STATUS"
fi
if grep -q "^fourstate: PASS" "$WORK/run.log"; then
  RESULT=PASS
elif grep -q "^fourstate: FAIL" "$WORK/run.log"; then
  RESULT=FAIL
else
  fail "no verdict in $WORK/run.log"
fi
if [ "$EXPECT_FAIL" -eq 1 ]; then
  [ "$RESULT" = FAIL ] || fail "the run was expected to fail and passed"
  echo "fourstate: failed as expected"
  exit 0
fi
[ "$RESULT" = PASS ] || exit 1
