#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
C=tests/cases/block_figures
OUT=build/block_figures_test
mkdir -p "$OUT"
passed=0; failed=0

# hand-made inputs, ARGS after them so that a later option wins
figures() {
  local name=$1; shift
  tclsh flow/common/block_figures.tcl \
    -part_report $C/part_ok.json -top_report $C/top_ok.json \
    -part_netlist $C/part_small.v -top_netlist $C/top_small.v \
    -part_floorplan $C/floorplan_summary.txt "$@" "$OUT/$name.txt" 2>"$OUT/$name.err"
}
verdict() {  # verdict NAME OK WHY
  if [ "$2" = 1 ]; then passed=$((passed+1)); echo "PASS $1"
  else failed=$((failed+1)); echo "FAIL $1: $3"; fi
}
# the check must exit 1 and name MESSAGE
bad() {
  local name=$1 msg=$2; shift 2
  figures "$name" "$@"; local rc=$?
  if [ "$rc" = 1 ] && grep -qF -- "$msg" "$OUT/$name.err"; then
    verdict "$name" 1; sed 's/^/  | /' "$OUT/$name.err"
  else
    verdict "$name" 0 "exit $rc, expected 1 with '$msg'"; sed 's/^/  | /' "$OUT/$name.err"
  fi
}

# good set
# Counted by hand from part_small.v and top_small.v: 8 partition cells (1
# SLVT), 3 flops (2 gated); top 4 cells, 1 flop (gated); u_part7 behind a top
# clock gate. Block: 8 x 8 + 4 = 68 cells, 8 SLVT; 8 x 3 + 1 = 25 flops,
# 7 x 2 + 3 + 1 = 18 gated. IR drop 0.39 + 0.80.
figures good; rc=$?
want="part_cells 8
part_cells_SL 1
part_slvt_pct 12.50
part_fillers_skipped 2
part_taps_skipped 1
part_macros 1
part_flops 3
part_flops_gated 2
part_ungated_clock_roots aclk
top_cells 4
top_slvt_pct 0.00
top_flops 1
top_flops_gated 1
top_partitions 8
top_partitions_clk_gated 1
block_cells 68
block_cells_SL 8
block_slvt_pct 11.76
block_flops 25
block_flops_gated 18
block_gated_pct 72.00
part_util_pct 57.40
part_util_plan_final_pct 54.9
part_die_is_outline yes
part_ir_drop_pct 0.390
top_ir_drop_pct 0.800
ir_drop_sum_pct 1.190
verdict PASS"
miss=$(cut -d'|' -f1 "$OUT/good.txt" | sed 's/ *$//' | grep -vxF -f - <(echo "$want"))
if [ "$rc" = 0 ] && [ -z "$miss" ]; then verdict good 1
else verdict good 0 "exit $rc; lines not found: $(echo $miss)"; cat "$OUT/good.err"; fi

# bad inputs
bad top_ir_2p0      "top IR drop 2.0% exceeds its share 1.0%" -top_report $C/top_ir_2p0.json
bad part_ir_1p4_top_ir_1p2_sum "IR drop sum 2.600% exceeds 2.5%" \
    -part_report $C/part_ir_1p4.json -top_report $C/top_ir_1p2.json -part_share 2.5 -top_share 2.5
bad top_ir_missing  "missing figure ir_drop_pct in $C/top_ir_missing.json" -top_report $C/top_ir_missing.json
bad top_ir_text     "unparsable figure ir_drop_pct" -top_report $C/top_ir_text.json
bad top_truncated   "unparsable JSON: $C/top_truncated.json" -top_report $C/top_truncated.json
bad top_absent      "missing input: $C/absent.json" -top_report $C/absent.json
bad top_wrong_level "is not a report of pob_top" -top_report $C/part_ok.json
bad part_slvt       "block SLVT share 58.82% exceeds 28.0% of cells" -part_netlist $C/part_slvt.v
bad part_garbled    "unparsed instance: DFFHQNx1_ASAP7_75t_R r2" -part_netlist $C/part_garbled.v
bad part_absent     "missing input: $C/absent.v" -part_netlist $C/absent.v
bad top_seven       "7 partitions, expected 8" -top_netlist $C/top_seven.v
bad floorplan_absent "missing input: $C/absent.txt" -part_floorplan $C/absent.txt

# whether sign-off read the level's own layout: a final revision's report
# lists the base's layout first, for its frozen table
L=$OUT/layouts
mkdir -p "$L/base" "$L/final"
echo "base layout" > "$L/base/final.def"
echo "final layout" > "$L/final/final.def"
cp $C/part_small.v "$L/final/final.v"
sha() { sha256sum "$1" | cut -d' ' -f1; }
report() {  # report FILE HASH_OF_OWN_LAYOUT
  printf '{"name": "pob_part-handmade", "top": "pob_part", "verdict": "HANDMADE",\n "figures": {"ir_drop_pct": 0.39, "ir_drop_mv": 2.7, "utilisation_pct": 57.4, "die_width_um": 141.696, "die_height_um": 114.48},\n "inputs": {"%s": "%s", "%s": "%s"}}\n' \
    "$L/base/final.def" "$(sha "$L/base/final.def")" "$L/final/final.def" "$2" > "$1"
}
layout() {  # layout NAME HASH WANT
  report "$OUT/$1.json" "$2"
  figures "$1" -part_report "$OUT/$1.json" -part_netlist "$L/final/final.v"
  local got; got=$(awk '$1 == "part_layout_signed_off" { print $2 }' "$OUT/$1.txt")
  if [ "$got" = "$3" ]; then verdict "$1" 1; else verdict "$1" 0 "part_layout_signed_off '$got', expected '$3'"; fi
}
layout layout_own "$(sha "$L/final/final.def")" yes
layout layout_other "$(sha "$L/base/final.def")" no

# real inputs
PR=build/signoff/pob_part-base/report.json
TR=build/signoff/pob_top-base/report.json
PV=build/pob_part/base/final.v
TV=build/pob_top/base/final.v
real() {  # real NAME ARGS...: the check on the build's files; must pass
  local name=$1; shift
  tclsh flow/common/block_figures.tcl "$@" "$OUT/$name.txt" 2>"$OUT/$name.err"; local rc=$?
  if [ "$rc" = 0 ]; then verdict "$name" 1; else verdict "$name" 0 "exit $rc"; fi
  sed 's/^/  | /' "$OUT/$name.err"; grep -E '^(block_|ir_drop_sum|verdict)' "$OUT/$name.txt" | cut -d'|' -f1 | sed 's/^/  | /'
}
if [ -f "$PR" ] && [ -f "$PV" ] && [ -f "$TV" ]; then
  if [ -f "$TR" ]; then
    real real
  else
    echo "skip real: $TR is absent (the top's sign-off has not run); the partition's report with a hand-made top report instead"
    real real_part -top_report $C/top_ok.json
    # without the top's report the check must fail
    tclsh flow/common/block_figures.tcl "$OUT/real_no_top.txt" 2>"$OUT/real_no_top.err"; rc=$?
    if [ "$rc" = 1 ] && grep -qF "missing input: $TR" "$OUT/real_no_top.err"; then verdict real_no_top 1
    else verdict real_no_top 0 "exit $rc, expected 1 with 'missing input: $TR'"; fi
    sed 's/^/  | /' "$OUT/real_no_top.err"
  fi
else
  echo "skip real: $PR, $PV or $TV is absent"
fi

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
