#!/usr/bin/env bash
# ============================================================================
# resynth_probe.sh  How far resyntheses of the top keep the release's logic
# ============================================================================
#
#   scripts/eco/resynth_probe.sh POINTS
#
# POINTS lists registers, one per line, or is the points.txt of a sign-off
# equivalence check, whose 'undecided registers NAME' lines are taken. For the release
# pair and for each variant of the top's RTL below, the script synthesizes
# the variant as the top flow does (ORFS synthesis, the same settings),
# gives registers their release names (align_names.py), builds both
# register-cut models with equiv.sh, and prints the share of the ECO top's
# logic in the listed registers' cones that has a functional twin in the
# variant's netlist (twin_share.py). Variants that are not the change fail
# equiv.sh, as they should; their share shows what perturbs the mapping.
#
#   release       release synthesis against the release top (no ECO)
#   eco1          the ECO's resynthesis, build/eco1/synth/tdf_top.v
#   port_rename   release RTL, the stage-4 reason port renamed as the patch does
#   unused_wire   release RTL and one unused wire in the context unit
#   keep_port     the patch, with the port name of the release
#   keep_names    the patch, with the port and register names of the release
#   no_bit3       the patch without reason bit 3
#   reason_only   release RTL and only the stage-3 reason code of the patch
#   area_map      the patch, mapped by the ORFS area script (ABC_AREA=1)
#
# Needs the release top (make eco), the ECO top (make eco1) and the patched
# copy (make eco1-sources). Writes build/eco1/probe/table.txt.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
points=${1:?usage: resynth_probe.sh POINTS}
test -s "$points" || { echo "resynth_probe: no list $points" >&2; exit 1; }
top=build/flow/tdf_top/results/asap7/tdf_top
for f in "$top/base/1_2_yosys.v" "$top/eco/6_final.v" "$top/eco1/6_final.v" build/eco1/synth/tdf_top.v \
         build/eco1/src/rtl/top/tdf_top_context.v build/flow/tdf_top/tdf_top.flow.sdc; do
  test -s "$f" || { echo "resynth_probe: $f missing" >&2; exit 1; }
done
out=$root/build/eco1/probe
rm -rf "$out"
mkdir -p "$out"
registers=$out/registers.txt
if grep -q '^undecided registers ' "$points"; then
  sed -n 's/^undecided registers //p' "$points" > "$registers"
else
  grep -v '^ *$' "$points" | grep -v ' ' > "$registers"
fi
test -s "$registers" || { echo "resynth_probe: no register names in $points" >&2; exit 1; }
context=rtl/top/tdf_top_context.v

# Source copy of one variant: BASE (release or patched) and sed edits of the
# context unit and the top.
variant_sources() {
  local name=$1 base=$2 context_edit=$3 top_edit=$4 dir=$out/$1/src
  mkdir -p "$dir"
  if [ "$base" = release ]; then cp -r rtl "$dir/"; else cp -r build/eco1/src/rtl "$dir/"; fi
  [ -z "$context_edit" ] || sed -i -e "$context_edit" "$dir/$context"
  [ -z "$top_edit" ] || sed -i -e "$top_edit" "$dir/rtl/top/tdf_top.v"
  if [ -n "$context_edit" ] && cmp -s "$dir/$context" "$( [ "$base" = release ] && echo rtl || echo build/eco1/src/rtl)/top/tdf_top_context.v"; then
    echo "resynth_probe: the edit of $name changed nothing" >&2; return 1
  fi
}

# Synthesis of one variant, with release names and an optional sed of the
# netlist (a renamed register back to its release name).
variant_synth() {
  local name=$1 netlist_edit=$2 dir=$out/$1 files
  shift 2
  files="$(ls "$dir"/src/rtl/top/*.v | sort | tr '\n' ' ') $(ls "$dir"/src/rtl/common/*.v | sort | tr '\n' ' ')"
  files="$files $(ls "$dir"/src/rtl/slice/*.v | sort | tr '\n' ' ') $dir/src/rtl/models/fakeram_256x128.v"
  mkdir -p "$dir/work"
  cp build/flow/tdf_top/tdf_top.flow.sdc "$dir/work/"
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/tdf_top/config.mk" \
    PROJECT_ROOT="$root" WORK_HOME="$dir/work" NUM_CORES=1 \
    DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' FLOW_VARIANT=probe \
    VERILOG_FILES="$files" "$@" synth > "$dir/synth.log" 2>&1 || return 1
  "${PYTHON_EXE:-python3}" scripts/eco/align_names.py "$dir/work/results/asap7/tdf_top/probe/1_2_yosys.v" \
    "$top/eco/6_final.v" "$dir/synth.v" > "$dir/align.log" 2>&1 || return 1
  [ -z "$netlist_edit" ] || sed -i -e "$netlist_edit" "$dir/synth.v"
}

# Models, equivalence verdict and twin share against FINAL.
variant_measure() {
  local name=$1 reference=$2 final=$3 dir=$out/$1 verdict share
  EQUIV_TIME_LIMIT=900 scripts/eco/equiv.sh "$reference" "$final" "$dir/equiv" > "$dir/equiv.log" 2>&1
  verdict=$(cut -d' ' -f1,2 "$dir/equiv/proof/verdict" 2>/dev/null || echo "EQUIV ERROR")
  share=$(python3 scripts/eco/twin_share.py "$dir/equiv/reference/model.aig" "$dir/equiv/final/model.aig" \
          "$registers" 2>&1 | sed -n 's/^cones of [0-9]* registers: //p')
  [ -n "$share" ] || share="no figure (see $dir)"
  printf '%-12s %-11s %s\n' "$name" "$verdict" "$share" > "$dir/row.txt"
}

run_variant() {
  local name=$1 base=$2 context_edit=$3 top_edit=$4 netlist_edit=$5
  shift 5
  { variant_sources "$name" "$base" "$context_edit" "$top_edit" && variant_synth "$name" "$netlist_edit" "$@"; } \
    || { printf '%-12s %-11s %s\n' "$name" "SYNTH ERROR" "see $out/$name" > "$out/$name/row.txt"; return; }
  variant_measure "$name" "$out/$name/synth.v" "$top/eco1/6_final.v"
}

mkdir -p "$out/release" "$out/eco1"
variant_measure release "$top/base/1_2_yosys.v" "$top/eco/6_final.v" &
variant_measure eco1 build/eco1/synth/tdf_top.v "$top/eco1/6_final.v" &
run_variant port_rename release \
  's/output reg  \[3:0\]    stage4_reason,/output reg  [3:0]    stage4_reason_out,/;s/    stage4_reason       <= reason;/    stage4_reason_out   <= reason;/' \
  's/\.stage4_reason       (stage4_reason)/.stage4_reason_out   (stage4_reason)/' '' &
run_variant unused_wire release \
  's/^  wire stage4_ready = ~stage4_valid | stage4_take;/  wire probe_unused = stage4_write;\n&/' '' '' &
run_variant area_map patched '' '' '' ABC_AREA=1 &
wait
run_variant keep_port patched \
  's/output wire \[3:0\]    stage4_reason_out,/output wire [3:0]    stage4_reason,/;s/reg  \[2:0\]  stage4_reason;/reg  [2:0]  stage4_reason_r;/;s/stage4_write & stage4_reason\[0\];/stage4_write \& stage4_reason_r[0];/;s/assign stage4_reason_out = {stage4_refused, stage4_reason};/assign stage4_reason = {stage4_refused, stage4_reason_r};/;s/    stage4_reason       <= reason_code\[2:0\];/    stage4_reason_r     <= reason_code[2:0];/' \
  's/\.stage4_reason_out   (stage4_reason)/.stage4_reason       (stage4_reason)/' \
  's/u_context\.stage4_reason_r\[/u_context.stage4_reason[/g' &
run_variant keep_names patched \
  's/output wire \[3:0\]    stage4_reason_out,/output reg  [3:0]    stage4_reason,/;/^  reg  \[2:0\]  stage4_reason;$/d;s/assign stage4_reason_out = {stage4_refused, stage4_reason};/always @(*) stage4_reason[3] = stage4_refused;/;s/    stage4_reason       <= reason_code\[2:0\];/    stage4_reason[2:0]  <= reason_code[2:0];/' \
  's/\.stage4_reason_out   (stage4_reason)/.stage4_reason       (stage4_reason)/' '' &
run_variant no_bit3 patched \
  "s/assign stage4_reason_out = {stage4_refused, stage4_reason};/assign stage4_reason_out = {1'b0, stage4_reason};/" '' '' &
run_variant reason_only patched \
  "s/assign stage4_reason_out = {stage4_refused, stage4_reason};/assign stage4_reason_out = {1'b0, stage4_reason};/;s/wire write_now    = stage4_take & stage4_write & ~stage4_refused;/wire write_now    = stage4_take \& stage4_write;/;s/wire forward_write = pending_write & ~stage4_refused;/wire forward_write = pending_write;/" '' '' &
wait

{
  echo "# scripts/eco/resynth_probe.sh: twin share in the cones of $(wc -l < "$registers") registers"
  echo "# variant    equiv.sh    share of the ECO top's cone nodes with a twin"
  for name in release eco1 port_rename unused_wire keep_port keep_names no_bit3 reason_only area_map; do
    cat "$out/$name/row.txt" 2>/dev/null || printf '%-12s %s\n' "$name" "NO ROW"
  done
} | tee "$out/table.txt"
