#!/usr/bin/env bash
# ============================================================================
# xcheck.sh  Four-state simulation of tdf_top outputs after reset
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

src=${XCHECK_SOURCES:-.}
out=${XCHECK_OUT:-build/xcheck}
mkdir -p "$out"

# The clock gate is a kit cell, read in place from the platform
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [ ! -f "$cells" ]; then
  echo "XCHECK FAIL: kit cell models not found at $cells"
  exit 1
fi

# Compile, with any extra defines given on the command line
if ! iverilog -g2012 -s tdf_xcheck_tb -o "$out/xcheck.vvp" "$@" \
    "$src"/tests/cases/tdf_xcheck_tb.v "$src"/rtl/common/*.v "$src"/rtl/slice/*.v "$src"/rtl/top/*.v \
    "$src"/rtl/models/*.v "$cells" \
    > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/compile.log"
  echo "XCHECK FAIL: compilation failed, see $out/compile.log"
  exit 1
fi

# Run
timeout 600 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
if [ $status -ne 0 ]; then
  echo "XCHECK FAIL: simulator exit status $status"
  exit 1
fi
if grep -q "XCHECK FAIL" "$out/run.log" || ! grep -q "^XCHECK PASS" "$out/run.log"; then
  exit 1
fi
exit 0
