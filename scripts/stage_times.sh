#!/bin/bash
# ============================================================================
# stage_times.sh  Wall time of each stage of make signoff
# ============================================================================

set -uo pipefail

root=${PROJECT_ROOT:-$(cd "$(dirname "$0")/.." && pwd)}
build=${BUILD_ROOT:-$root/build}
status=0
total=0
left_out=0
not_run=0
recipe_end=0

flow_stages="1_1_yosys_canonicalize 1_2_yosys 1_synth 2_1_floorplan 2_2_floorplan_macro
  2_3_floorplan_tapcell 2_4_floorplan_pdn 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp
  3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt 5_2_route 5_3_fillcell 6_1_fill 6_report
  6_1_merge"

# Seconds of a log, as the Elapsed time lines of ORFS and its TIME_CMD give
# them. A log written by make holds one line per sub-step, so they are added.
elapsed() {
  grep -h "^Elapsed time:" "$@" | sed -E 's/^Elapsed time: ([0-9:.]+).*/\1/' |
    awk -F: '{s = 0; for (i = 1; i <= NF; i++) s = s * 60 + $i; sum += s; n++}
             END {if (n) printf "%d\n", sum + 0.5}'
}

# Logs without an Elapsed time line are timed from their creation to their
# last write, but from no earlier than the end of the step before them in
# the same recipe. A rerun that truncates a log keeps its first creation
# time, so a step run more than once in one build is overstated.
file_span() {
  local first last
  first=$(stat -L -c %W "$@" | sort -n | head -1)
  last=$(stat -L -c %Y "$@" | sort -n | tail -1)
  [ "$first" -gt "$recipe_end" ] || first=$recipe_end
  [ "$first" -gt 0 ] && [ "$last" -ge "$first" ] && echo $((last - first))
}

row() {
  printf "%-10s %-8s %-24s %8s  %s\n" "$@"
}

# One stage from one or more logs that ran side by side. A missing log is
# shown as ABSENT, which fails the script when it is "missing".
stage() {
  local level=$1 variant=$2 name=$3 absent=$4 times seconds source=log
  shift 4
  for log in "$@"; do
    if [ ! -f "$log" ]; then
      row "$level" "$variant" "$name" - "$absent"
      if [ "$absent" = missing ]; then
        left_out=$((left_out + 1))
        status=1
      else
        not_run=$((not_run + 1))
      fi
      return
    fi
  done

  times=$(for log in "$@"; do elapsed "$log"; done)
  seconds=$(echo "$times" | sort -n | tail -1)
  if [ $(echo "$times" | grep -c .) -ne $# ]; then
    seconds=$(file_span "$@")
    source="file times"
  fi
  if [ -z "$seconds" ]; then
    row "$level" "$variant" "$name" - "no time in log"
    left_out=$((left_out + 1))
    status=1
    return
  fi

  row "$level" "$variant" "$name" "$seconds" "$source"
  total=$((total + seconds))
  recipe_end=$(stat -L -c %Y "$@" | sort -n | tail -1)
}

row level variant stage seconds source
row ---------- -------- ------------------------ -------- ----------

# Partition: flow, then its abstract and timing views
logs=$build/flow/tdf_slice/logs/asap7/tdf_slice/base
for name in $flow_stages; do
  stage tdf_slice base "$name" missing "$logs/$name.log"
done
recipe_end=0
for corner in slow fast typical; do
  stage tdf_slice views "$corner" missing "$build/views/tdf_slice_$corner.log"
done

# Top: flow, then the ECO on its routed database
logs=$build/flow/tdf_top/logs/asap7/tdf_top
for name in $flow_stages; do
  stage tdf_top base "$name" missing "$logs/base/$name.log"
done
recipe_end=0
stage tdf_top eco reference missing "$logs"/eco/reference_{flat,top}_{SS,FF}.log
for name in 6_0_eco 6_report 6_1_merge; do
  stage tdf_top eco "$name" missing "$logs/eco/$name.log"
done

# Steps of scripts/signoff/run_all.sh
# Lines read LEVEL STEP SECONDS s [STATUS]. The steps of a batch run side by
# side, so each step is listed and the batches' wall times are added.
steps=$build/stage_times.txt
timed=$(awk '$3 ~ /^[0-9]+$/ {print $1 ":" $2, $3}' "$steps" 2> /dev/null)
expected="tdf_slice:scan-sim tdf_top:scan-sim tdf_top:xcheck tdf_slice:signoff-run
  tdf_top:signoff-run wall:batch-1 tdf_top:own-checks wall:batch-2 both:own-selftests wall:batch-3"
for step in $expected; do
  seconds=$(echo "$timed" | awk -v step="$step" '$1 == step {s = $2} END {print s}')
  if [ -z "$seconds" ]; then
    row "${step%%:*}" make "${step#*:}" - missing
    left_out=$((left_out + 1))
    status=1
    continue
  fi
  if [ "${step%%:*}" = wall ]; then
    row "${step%%:*}" make "${step#*:}" "$seconds" "wall, added"
    total=$((total + seconds))
  else
    row "${step%%:*}" make "${step#*:}" "$seconds" "in its batch"
  fi
done
while read -r step seconds; do
  case " $(echo $expected) " in *" $step "*) continue ;; esac
  [ -n "$step" ] || continue
  row "${step%%:*}" make "${step#*:}" "$seconds" "not expected"
  status=1
done <<< "$timed"

# Total
row ---------- -------- ------------------------ -------- ----------
note=$(printf '%d:%02d h:min' $((total / 3600)) $((total % 3600 / 60)))
[ $left_out -eq 0 ] || note="$note, $left_out without a time"
[ $not_run -eq 0 ] || note="$note, $not_run not run"
row total "" "" "$total" "$note"
[ $status -eq 0 ] || echo "FAIL stage times: a stage of make signoff has no log or no time"
exit $status
