#!/bin/bash
# ============================================================================
# stage_times.sh  Wall time of each flow stage and sign-off step
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
status=0

# ORFS stages, from the elapsed time that each stage log ends with
for level in tdf_slice tdf_top; do
  logs=$root/build/flow/$level/logs/asap7/$level/base
  if ! ls "$logs"/*.log > /dev/null 2>&1; then
    echo "FAIL no stage logs of $level in $logs"
    status=1
    continue
  fi
  total=0
  for log in "$logs"/[0-9]*.log; do
    line=$(grep -h "^Elapsed time:" "$log" | tail -1)
    if [ -z "$line" ]; then
      echo "FAIL $(basename "$log" .log) of $level has no elapsed time"
      status=1
      continue
    fi
    seconds=$(echo "$line" | sed -E 's/^Elapsed time: ([0-9:.]+).*/\1/' |
      awk -F: '{s = 0; for (i = 1; i <= NF; i++) s = s * 60 + $i; printf "%d", s}')
    total=$((total + seconds))
    printf "%-10s %-26s %7d s\n" "$level" "$(basename "$log" .log)" "$seconds"
  done
  printf "%-10s %-26s %7d s\n" "$level" "all stages" "$total"
done

# Steps of make signoff after the layout, as the Makefile timed them
steps=$root/build/stage_times.txt
if [ -s "$steps" ]; then
  cat "$steps"
else
  echo "FAIL no step times in $steps"
  status=1
fi
exit $status
