#!/usr/bin/env bash
# ============================================================================
# run_all.sh  Sign-off steps of every configuration, side by side
# ============================================================================
#
# Runs after make has built both levels. Steps that do not depend
# on each other run at the same time. Each step's wall time goes to
# build/stage_times.txt and its output to build/logs/STEP.log. A failing
# step does not stop the others, and the script fails at the end.
set -uo pipefail
cd "$(dirname "$0")/../.."

SIGNOFF=${SIGNOFF:-signoff}
FLOW="make --no-print-directory -f flow/flow.mk"
OWN="make --no-print-directory -f scripts/signoff/signoff.mk"
logs=build/logs
times=build/stage_times.txt
mkdir -p "$logs"
: > "$times"

# One step: LEVEL STEP COMMAND..., in the background, its status in a file
step() {
  local level=$1 name=$2
  shift 2
  (
    start=$SECONDS
    "$@" > "$logs/$name.$level.log" 2>&1
    status=$?
    printf "%-13s %-16s %7d s  %s\n" "$level" "$name" $((SECONDS - start)) \
      "$([ $status -eq 0 ] && echo pass || echo "FAIL ($status)")" >> "$times"
    echo $status > "$logs/$name.$level.status"
  ) &
}

# Wall time of each batch of steps
batch_start=$SECONDS
batch() {
  wait
  printf "%-13s %-16s %7d s\n" wall "$1" $((SECONDS - batch_start)) >> "$times"
  batch_start=$SECONDS
}

# Verdict line of a signoff run, or its last lines
verdict() {
  grep -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" "$logs/signoff-run.$1.log" || tail -3 "$logs/signoff-run.$1.log"
}

rm -f "$logs"/*.status

# Simulations and the signoff runs. make has built every level before this
# script, so the scan simulations are started without their flow
# prerequisites, which would otherwise be checked twice at once.
step tdf_slice    scan-sim      $FLOW LEVEL=tdf_slice FINAL_STAGE= scan-sim scan-sim-selftest
step tdf_top      scan-sim      $FLOW LEVEL=tdf_top FINAL_STAGE= scan-sim scan-sim-selftest
step tdf_top      xcheck        scripts/xcheck.sh
step tdf_slice    signoff-run   $SIGNOFF run signoff/tdf_slice.toml --out build/signoff/tdf_slice
partition_run=$!

# The top's levels check needs the partition's own run to have judged its
# GDS, and the top's power counts each slice copy with that run's power, so
# the top is judged after the partition's run has ended. Judged beside it
# in a clean build, it fails levels and counts no slice power.
wait $partition_run
step tdf_top      signoff-run   $SIGNOFF run signoff/tdf_top.toml --out build/signoff/tdf_top
batch batch-1

# Own checks on the top, from the netlist and parasitics that its signoff
# run wrote
step tdf_top      own-checks    $OWN own-checks
batch batch-2
step both         own-selftests $OWN selftest
batch batch-3

status=0
for file in "$logs"/*.status; do
  [ "$(cat "$file")" -eq 0 ] || status=1
done
echo
for level in tdf_slice tdf_top; do
  printf "%-13s %s\n" "$level" "$(verdict $level)"
done
echo
sort -k1,1 "$times"
exit $status
