#!/usr/bin/env bash
# ============================================================================
# scan_shift_sim.sh  Scan shift simulation of a stitched netlist
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 4 ]; then
  echo "usage: $0 TOP 'NETLIST...' CHAIN_LIST OUT_DIR" >&2
  exit 2
fi
top=$1
read -r -a netlists <<< "$2"
chain_list=$3
out=$4
mkdir -p "$out"

for file in "${netlists[@]}" "$chain_list"; do
  if [ ! -s "$file" ]; then
    echo "SCAN FAIL: $file is missing"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The cells' functions come from the slow Liberty views of the three Vt
# flavours. The clock gate has no function there and has its own model.
libraries=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
reads=""
for vt in LVT RVT SLVT; do
  for file in "$libraries"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_nldm_*.lib*; do
    reads="$reads read_liberty -ignore_miss_func $file;"
  done
done
if ! yosys -q -l "$out/cells.log" -p "$reads write_verilog -noattr $out/cells.v" > /dev/null 2>&1; then
  echo "SCAN FAIL: cell models could not be written, see $out/cells.log"
  exit 1
fi

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# The chain list gives each chain's length as placed. Its lengths are packed
# into one parameter, chain 0 in the low word.
count=$(grep -c '^chain ' "$chain_list")
lengths=""
for chain in $(seq $((count - 1)) -1 0); do
  length=$(awk -v c="$chain" '$1 == "chain" && $2 == c {print $3}' "$chain_list")
  lengths="${lengths}$(printf '%08x' "$length")"
done

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

if ! iverilog -g2012 -o "$out/scan.vvp" -s scan_shift_sim -DSCAN_TOP="$top" \
    -Pscan_shift_sim.CHAINS="$count" -Pscan_shift_sim.LENGTHS="$((count * 32))'h$lengths" \
    tests/cases/scan_shift_sim.v scripts/scan_shift_icg.v "${netlists[@]}" "$out/cells.v" rtl/models/*.v \
    > "$out/compile.log" 2>&1; then
  tail -20 "$out/compile.log"
  echo "SCAN FAIL: compilation failed, see $out/compile.log"
  exit 1
fi

timeout 1800 vvp -n "$out/scan.vvp" > "$out/run.log" 2>&1 || true
cat "$out/run.log"
grep -q "^SCAN PASS" "$out/run.log"
