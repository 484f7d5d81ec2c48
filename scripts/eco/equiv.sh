#!/usr/bin/env bash
# ============================================================================
# equiv.sh  Register-matched equivalence of two tdf_top netlists
# ============================================================================
#
#   scripts/eco/equiv.sh [--selftest] REFERENCE.v FINAL.v OUT_DIR
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
time_limit=${EQUIV_TIME_LIMIT:-1800}

selftest=0
if [ "${1:-}" = "--selftest" ]; then
  selftest=1
  shift
fi
if [ $# -ne 3 ]; then
  echo "usage: scripts/eco/equiv.sh [--selftest] REFERENCE.v FINAL.v OUT_DIR" >&2
  exit 2
fi
reference=$1
final=$2
mkdir -p "$3" || exit 1
out=$(cd "$3" && pwd)

for tool in yosys yosys-abc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "EQUIV FAIL reference=$reference final=$final reason=tool $tool not found"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Model of one netlist
# ----------------------------------------------------------------------------
# Writes DIR/model.aig with inputs and outputs in name order, and the names
# in DIR/inputs and DIR/outputs.
build_model() {
  local netlist=$1 dir=$2
  rm -rf "$dir"
  mkdir -p "$dir"
  if [ ! -s "$netlist" ]; then
    echo "netlist $netlist not found" > "$dir/error"
    return 1
  fi
  netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")

  # Register cut
  timeout "$time_limit" yosys -q -l "$dir/yosys.log" \
    -c "$root/scripts/eco/equiv_model.tcl" -- "$netlist" "$dir/cut.blif" \
    > "$dir/yosys.out" 2>&1
  local status=$?
  if [ $status -eq 124 ]; then
    echo "time-out after ${time_limit}s building the model of $netlist" > "$dir/error"
    return 1
  fi
  if [ $status -ne 0 ] || [ ! -s "$dir/cut.blif" ]; then
    {
      echo "yosys exit $status on $netlist, see $dir/yosys.log"
      grep -E 'ERROR|EQUIV MODEL ERROR' "$dir/yosys.out" | head -5
    } > "$dir/error"
    return 1
  fi
  sed -n 's/^EQUIV MODEL registers=//p' "$dir/yosys.out" > "$dir/registers"

  # Undefined values fail the model, because ABC would read them as 0.
  if [ "$(grep -c -F '$undef' "$dir/cut.blif")" -gt 1 ]; then
    echo "undefined values in $dir/cut.blif" > "$dir/error"
    return 1
  fi

  # Ports in name order
  if [ "$(grep -c '^\.model ' "$dir/cut.blif")" -ne 1 ]; then
    echo "cut.blif holds other than one model" > "$dir/error"
    return 1
  fi
  awk -v inputs="$dir/inputs.unsorted" -v outputs="$dir/outputs.unsorted" -v body="$dir/body.blif" '
    /^\.model / { next }
    /^\.inputs / { for (i = 2; i <= NF; i++) print $i > inputs; next }
    /^\.outputs / { for (i = 2; i <= NF; i++) print $i > outputs; next }
    { print > body }
  ' "$dir/cut.blif"
  LC_ALL=C sort "$dir/inputs.unsorted" > "$dir/inputs"
  LC_ALL=C sort "$dir/outputs.unsorted" > "$dir/outputs"
  if [ -n "$(LC_ALL=C sort "$dir/inputs" "$dir/outputs" | uniq -d | head -1)" ]; then
    echo "repeated port names in $dir/cut.blif" > "$dir/error"
    return 1
  fi
  {
    echo ".model tdf_top"
    echo ".inputs \\"
    sed '$!s/$/ \\/' "$dir/inputs"
    echo ".outputs \\"
    sed '$!s/$/ \\/' "$dir/outputs"
    cat "$dir/body.blif"
  } > "$dir/model.blif"

  # AIG
  timeout "$time_limit" yosys-abc -c "read_blif $dir/model.blif; strash; write_aiger -s $dir/model.aig" \
    > "$dir/abc.log" 2>&1
  if [ ! -s "$dir/model.aig" ]; then
    echo "ABC could not read $dir/model.blif, see $dir/abc.log" > "$dir/error"
    return 1
  fi

  # The AIG symbol table must repeat the name order.
  grep -a -o -E 'i[0-9]+ [^[:cntrl:]]+$' "$dir/model.aig" | sed -E 's/^i[0-9]+ //' > "$dir/aig_inputs"
  grep -a -o -E 'o[0-9]+ [^[:cntrl:]]+$' "$dir/model.aig" | sed -E 's/^o[0-9]+ //' > "$dir/aig_outputs"
  if ! cmp -s "$dir/aig_inputs" "$dir/inputs" || ! cmp -s "$dir/aig_outputs" "$dir/outputs"; then
    echo "port order of $dir/model.aig differs from the name order" > "$dir/error"
    return 1
  fi
}

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
verdict() {
  echo "$2" | tee "$1/verdict"
}

# Only a full proof returns 0.
prove() {
  local reference_dir=$1 final_dir=$2 dir=$3 reference_name=$4 final_name=$5
  local start=$SECONDS
  mkdir -p "$dir"
  rm -f "$dir/verdict"

  # Models
  local model
  for model in "$reference_dir" "$final_dir"; do
    if [ -s "$model/error" ] || [ ! -s "$model/model.aig" ]; then
      sed 's/^/  /' "$model/error" 2>/dev/null
      verdict "$dir" "EQUIV FAIL reference=$reference_name final=$final_name reason=model error, $(head -1 "$model/error" 2>/dev/null)"
      return 1
    fi
  done

  # Register and port correspondence
  local kind mismatch=0
  for kind in inputs outputs; do
    LC_ALL=C comm -23 "$reference_dir/$kind" "$final_dir/$kind" > "$dir/$kind.reference_only"
    LC_ALL=C comm -13 "$reference_dir/$kind" "$final_dir/$kind" > "$dir/$kind.final_only"
    if [ -s "$dir/$kind.reference_only" ] || [ -s "$dir/$kind.final_only" ]; then
      mismatch=1
      echo "$kind only in the reference: $(wc -l < "$dir/$kind.reference_only")"
      head -20 "$dir/$kind.reference_only" | sed 's/^/  /'
      echo "$kind only in the final netlist: $(wc -l < "$dir/$kind.final_only")"
      head -20 "$dir/$kind.final_only" | sed 's/^/  /'
    fi
  done
  if [ $mismatch -ne 0 ]; then
    verdict "$dir" "EQUIV FAIL reference=$reference_name final=$final_name reason=input or output names differ, lists in $dir"
    return 1
  fi
  local outputs inputs
  outputs=$(wc -l < "$reference_dir/outputs")
  inputs=$(wc -l < "$reference_dir/inputs")
  echo "registers: reference $(cat "$reference_dir/registers"), final $(cat "$final_dir/registers")"

  # First engine
  # &cec gets a grace of 30 s to report its own time-out.
  timeout $((time_limit + 30)) yosys-abc -c "&r $reference_dir/model.aig; &cec -T $time_limit $final_dir/model.aig" \
    > "$dir/cec.log" 2>&1
  local status=$?
  if [ $status -eq 124 ]; then
    verdict "$dir" "EQUIV FAIL reference=$reference_name final=$final_name reason=time-out after ${time_limit}s in &cec"
    return 1
  fi
  if grep -q 'Networks are equivalent' "$dir/cec.log"; then
    verdict "$dir" "EQUIV PASS reference=$reference_name final=$final_name outputs=$outputs inputs=$inputs"
    echo "proof time $((SECONDS - start)) s"
    return 0
  fi
  if grep -q 'NOT EQUIVALENT' "$dir/cec.log"; then
    grep -E 'Output|output|NOT EQUIVALENT' "$dir/cec.log" | head -5
    local index
    index=$(grep -o -E '[Oo]utput +[0-9]+' "$dir/cec.log" | head -1 | grep -o -E '[0-9]+$')
    local name=unknown
    if [ -n "$index" ]; then
      name=$(sed -n "$((index + 1))p" "$reference_dir/outputs")
    fi
    timeout 600 yosys-abc -c "miter -c $reference_dir/model.aig $final_dir/model.aig; iprove; write_cex -n $dir/counterexample.txt" \
      > "$dir/counterexample.log" 2>&1
    verdict "$dir" "EQUIV FAIL reference=$reference_name final=$final_name reason=counterexample found at output $name"
    return 1
  fi

  # Second engine
  # &cec stops at its conflict limits, so an undecided miter goes to iprove.
  local left=$((time_limit - (SECONDS - start)))
  if [ $left -le 0 ]; then
    verdict "$dir" "EQUIV FAIL reference=$reference_name final=$final_name reason=undecided by &cec and no time left"
    return 1
  fi
  timeout "$left" yosys-abc -c "miter -c $reference_dir/model.aig $final_dir/model.aig; iprove; write_cex -n $dir/counterexample.txt" \
    > "$dir/iprove.log" 2>&1
  status=$?
  if [ $status -eq 124 ]; then
    verdict "$dir" "EQUIV FAIL reference=$reference_name final=$final_name reason=time-out after ${time_limit}s in iprove"
    return 1
  fi
  if grep -q '^UNSATISFIABLE' "$dir/iprove.log"; then
    verdict "$dir" "EQUIV PASS reference=$reference_name final=$final_name outputs=$outputs inputs=$inputs"
    echo "proof time $((SECONDS - start)) s"
    return 0
  fi
  if grep -q '^SATISFIABLE' "$dir/iprove.log"; then
    verdict "$dir" "EQUIV FAIL reference=$reference_name final=$final_name reason=counterexample found by iprove"
    return 1
  fi
  verdict "$dir" "EQUIV FAIL reference=$reference_name final=$final_name reason=undecided, see $dir/cec.log and $dir/iprove.log"
  return 1
}

# ----------------------------------------------------------------------------
# Damaged copies of the final netlist
# ----------------------------------------------------------------------------
# An AND2 gate that drives a register's D pin becomes an OR2.
damage_gate() {
  local netlist=$1 copy=$2 gate
  gate=$(awk '
    BEGIN { RS = ";" }
    $1 ~ /^(SDF|DFF)/ && match($0, /\.D\([^)]*\)/) {
      net = substr($0, RSTART + 3, RLENGTH - 4)
      gsub(/[ \t\n]/, "", net)
      data[net] = 1
    }
    $1 ~ /^AND2x/ && match($0, /\.Y\([^)]*\)/) {
      net = substr($0, RSTART + 3, RLENGTH - 4)
      gsub(/[ \t\n]/, "", net)
      count++
      gate[count] = $2
      driven[count] = net
    }
    END {
      for (i = 1; i <= count; i++) {
        if (driven[i] in data) {
          print gate[i]
          exit
        }
      }
    }
  ' "$netlist")
  if [ -z "$gate" ]; then
    echo "selftest: no AND2 gate drives a register in $netlist"
    return 1
  fi
  awk -v gate="$gate" '
    !done && $1 ~ /^AND2x/ && $2 == gate {
      sub(/^AND2/, "OR2", $1)
      done = 1
    }
    { print }
  ' "$netlist" > "$copy"
  echo "selftest: $gate changed from AND2 to OR2 in $copy"
}

# The first register gets another name.
damage_name() {
  local netlist=$1 copy=$2 register
  register=$(awk 'BEGIN { RS = ";" } $1 ~ /^(SDF|DFF)/ { print $2; exit }' "$netlist")
  if [ -z "$register" ]; then
    echo "selftest: no register found in $netlist"
    return 1
  fi
  awk -v register="$register" '
    !done && $1 ~ /^(SDF|DFF)/ && $2 == register {
      if (match(register, /\$_[A-Z]*DFF[A-Z]*_[PN01]+_$/)) {
        $2 = substr(register, 1, RSTART - 1) "_moved" substr(register, RSTART)
      } else {
        $2 = register "_moved"
      }
      done = 1
    }
    { print }
  ' "$netlist" > "$copy"
  echo "selftest: $register renamed in $copy"
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
start=$SECONDS
if [ $selftest -eq 0 ]; then
  build_model "$reference" "$out/reference" &
  build_model "$final" "$out/final" &
  wait
  echo "models built in $((SECONDS - start)) s"
  prove "$out/reference" "$out/final" "$out/proof" "$reference" "$final"
  status=$?
  echo "total time $((SECONDS - start)) s"
  exit $status
fi

# Self-test
mkdir -p "$out/selftest"
damage_gate "$final" "$out/selftest/gate.v" || { echo "EQUIV SELFTEST FAIL: no gate to damage"; exit 1; }
damage_name "$final" "$out/selftest/name.v" || { echo "EQUIV SELFTEST FAIL: no register to rename"; exit 1; }
build_model "$reference" "$out/reference" &
build_model "$final" "$out/final" &
build_model "$out/selftest/gate.v" "$out/selftest/gate" &
build_model "$out/selftest/name.v" "$out/selftest/name" &
wait
echo "models built in $((SECONDS - start)) s"

failures=0
echo "--- good pair, must pass"
prove "$out/reference" "$out/final" "$out/proof" "$reference" "$final" || failures=$((failures + 1))
echo "--- gate changed, must fail with a counterexample"
prove "$out/reference" "$out/selftest/gate" "$out/selftest/gate_proof" "$reference" "$out/selftest/gate.v"
grep -q '^EQUIV FAIL .*reason=counterexample' "$out/selftest/gate_proof/verdict" || failures=$((failures + 1))
echo "--- register renamed, must fail on names"
prove "$out/reference" "$out/selftest/name" "$out/selftest/name_proof" "$reference" "$out/selftest/name.v"
grep -q '^EQUIV FAIL .*reason=input or output names differ' "$out/selftest/name_proof/verdict" || failures=$((failures + 1))

echo "total time $((SECONDS - start)) s"
if [ $failures -ne 0 ]; then
  echo "EQUIV SELFTEST FAIL: $failures of 3 cases gave the wrong verdict"
  exit 1
fi
echo "EQUIV SELFTEST PASS"
