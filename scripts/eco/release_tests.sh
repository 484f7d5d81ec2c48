#!/usr/bin/env bash
# ============================================================================
# release_tests.sh  ECO 1 tests on release 1.0 and patched RTL
# ============================================================================
#
#   scripts/eco/release_tests.sh [TEST ...]
#
# Every named test must fail on the release RTL and pass on the patched RTL.
# RELEASE_RTL and ECO_RTL choose other RTL folders.
set -uo pipefail
cd "$(dirname "$0")/../.."

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(locked_forward locked_inject locked_repair unlock_write locked_order locked_states)
fi
release_rtl=${RELEASE_RTL:-rtl}
eco_rtl=${ECO_RTL:-build/eco1/src/rtl}
out=build/eco1/release_tests
summary=build/eco1/release_tests.txt
seed=13

mkdir -p "$out"
: > "$summary"
failed=0

report() {
  echo "RELEASE-TEST $1 $2 $3" | tee -a "$summary"
}

# Patched sources
if ! scripts/eco/sources.sh eco1 > "$out/sources.log" 2>&1; then
  cat "$out/sources.log"
  echo "release_tests.sh: the ECO 1 patches do not apply" >&2
  exit 1
fi
bench=build/eco1/src

# Bench of one RTL folder, built with the simulator of the sign-off bench
build() {
  local label=$1 rtl=$2 obj=$out/obj-$1
  rm -rf "$obj"
  if ! command -v verilator > /dev/null; then
    echo "release_tests.sh: verilator not found" >&2
    return 1
  fi
  for dir in models common slice top; do
    if ! ls "$rtl/$dir"/*.v > /dev/null 2>&1; then
      echo "release_tests.sh: no Verilog in $rtl/$dir" >&2
      return 1
    fi
  done

  # The clock gate is a kit cell, so the project's own model of it is used.
  timeout 3600 verilator --binary --timing --timescale 1ns/1ps -j 4 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --Mdir "$obj" --top-module tdf_tb -o bench \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    scripts/scan_shift_icg.v \
    "$rtl"/models/*.v "$rtl"/common/*.v "$rtl"/slice/*.v "$rtl"/top/*.v \
    "$bench"/tb/tdf_ref_model.sv "$bench"/tests/cases/tdf_tb.sv \
    > "$out/build-$label.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || [ ! -x "$obj/bench" ]; then
    tail -20 "$out/build-$label.log"
    echo "release_tests.sh: build for $label failed (status $status)" >&2
    return 1
  fi
}

# PASS and FAIL are the bench's own verdicts, on its last line after a
# normal finish. Anything else is ERROR.
verdict() {
  local log=$1 status=$2 last
  last=$(grep -v -e '^- ' -e '^$' "$log" | tail -1)
  if [ "$status" -ne 0 ] || grep -q "unknown test" "$log"; then
    echo ERROR
  elif [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo PASS
  elif [[ $last == "BENCH FAIL "* ]]; then
    echo FAIL
  else
    echo ERROR
  fi
}

for pair in "release-1.0:$release_rtl:FAIL" "eco1:$eco_rtl:PASS"; do
  IFS=: read -r label rtl wanted <<< "$pair"
  if ! build "$label" "$rtl"; then
    for name in "${tests[@]}"; do
      report "$name" "$label" ERROR
    done
    failed=1
    continue
  fi
  for name in "${tests[@]}"; do
    log=$out/$label.$name.log
    timeout 300 "$out/obj-$label/bench" +test="$name" +seed=$seed +period_ns=0.941 > "$log" 2>&1
    status=$?
    result=$(verdict "$log" $status)
    report "$name" "$label" "$result"
    if [ "$result" != "$wanted" ]; then
      failed=1
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "RELEASE-TESTS FAIL" | tee -a "$summary"
  exit 1
fi
echo "RELEASE-TESTS PASS" | tee -a "$summary"
