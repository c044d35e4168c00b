#!/bin/sh
# Hold and power census runs

set -u
scripts=$(cd "$(dirname "$0")" && pwd)
export RUN_DIR=${RUN_DIR:-build}
export CENSUS_DIR=${CENSUS_DIR:-build/hold_census}
here=$CENSUS_DIR
spef=$RUN_DIR/signoff/d2dx_port/parasitics
mkdir -p "$here/out" "$here/logs"

# Run one census session, at most two at a time
census() {
  tag=$1
  shift
  echo "run_census: $tag started $(date +%T)"
  if env "$@" OUTPUT="$here/out/$tag" timeout 2400 openroad -threads 4 -no_init -exit "$scripts/hold_census.tcl" \
      > "$here/logs/$tag.log" 2>&1; then
    echo "run_census: $tag done $(date +%T)"
  else
    echo "run_census: FAIL: $tag, see logs/$tag.log"
    return 1
  fi
}

# Time the final database in both modes, on the estimate and the extraction, then its setup at SS
final_queue() {
  census final_func STAGE=6_final SDC=constraints/func.sdc PATH_LIMIT=50 \
    STEPS="structure cells endpoints removal" || return 1
  census final_func_spef STAGE=6_final SDC=constraints/func.sdc PATH_LIMIT=50 \
    PARASITICS=spef SPEF=$spef/FF.spef STEPS="endpoints" || return 1
  census final_shift STAGE=6_final SDC=constraints/shift.sdc PATH_LIMIT=50 \
    STEPS="structure endpoints removal" || return 1
  census final_shift_spef STAGE=6_final SDC=constraints/shift.sdc PATH_LIMIT=50 \
    PARASITICS=spef SPEF=$spef/FF.spef STEPS="endpoints" || return 1
  census final_setup_SS STAGE=6_final CORNER=SS SDC=constraints/func.sdc \
    PARASITICS=spef SPEF=$spef/SS.spef STEPS="setup"
}

# Time the tree and global route databases under each constraint set
stage_queue() {
  for stage in 4_cts 4_1_tree 5_1_grt; do
    how=placement
    [ $stage = 5_1_grt ] && how=global_route
    for mode in flow func shift; do
      census ${stage}_$mode STAGE=$stage SDC=constraints/$mode.sdc PARASITICS=$how PATH_LIMIT=15 \
        STEPS="structure endpoints" || return 1
    done
  done
  census 5_1_grt_cells STAGE=5_1_grt SDC=constraints/func.sdc PATH_LIMIT=15 STEPS="cells endpoints"
}

final_queue > "$here/logs/final_queue.log" 2>&1 &
final=$!
stage_queue > "$here/logs/stage_queue.log" 2>&1 &
stage=$!
status=0
wait $final || status=1
wait $stage || status=1
cat "$here/logs/final_queue.log" "$here/logs/stage_queue.log"
[ $status -eq 0 ] || exit 1

# List the worst estimate differences, then trace them on both parasitics
python3 "$scripts/hold_census_tables.py" > /dev/null 2>&1
for mode in func shift; do
  if [ ! -s "$here/out/final_$mode.detail_pins.txt" ]; then
    echo "run_census: FAIL: out/final_$mode.detail_pins.txt was not written"
    exit 1
  fi
  census final_${mode}_detail STAGE=6_final SDC=constraints/$mode.sdc PATH_LIMIT=0 STEPS="endpoints" \
    DETAIL_PINS="$here/out/final_$mode.detail_pins.txt" &
  census final_${mode}_spef_detail STAGE=6_final SDC=constraints/$mode.sdc PATH_LIMIT=0 STEPS="endpoints" \
    PARASITICS=spef SPEF=$spef/FF.spef DETAIL_PINS="$here/out/final_$mode.detail_pins.txt" &
  wait
done

# Write the tables
python3 "$scripts/hold_census_tables.py"
