#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
PB=build/pob_part/base
: "${PNR:?the router command, as make part-bad-inputs gives it}"
out=build/ci/bad_inputs
mkdir -p $out
status=0

# case  script  settings  the report line that must show the fault
cases=(
  "unmatched        place_checks      POB_SDC=tests/cases/place_checks/unmatched.sdc        sdc_warnings"
  "no_output_delay  place_checks      POB_SDC=tests/cases/place_checks/no_output_delay.sdc  check_setup"
  "macro_overlap    place_checks      POB_CHECK_EDIT=tests/cases/place_checks/macro_overlap.tcl  macros"
  "supply_open      place_checks      POB_CHECK_EDIT=tests/cases/place_checks/supply_open.tcl    supply"
  "orientation      floorplan_targets POB_CHECK_EDIT=tests/cases/floorplan_targets/macro_orientation.tcl  check_macros"
  "pin_side         floorplan_targets POB_CHECK_EDIT=tests/cases/floorplan_targets/pin_side.tcl   check_pins"
  "chain_cut        floorplan_targets POB_CHECK_EDIT=tests/cases/floorplan_targets/chain_cut.tcl  check_chains"
  "keepout          floorplan_targets POB_CHECK_EDIT=tests/cases/floorplan_targets/keepout.tcl    check_keepout"
  "settings         floorplan_targets POB_CHECK_EDIT=tests/cases/floorplan_targets/settings.tcl   check_utilization check_layers check_channels"
)

for line in "${cases[@]}"; do
  read -r name script setting keys <<< "$line"
  dir=$out/$name
  rm -rf $dir
  mkdir -p $dir/reports $dir/logs
  # the case's own folder keeps the build's reports as they are
  ln -sf "$(realpath $PB/place.odb)" $dir/place.odb
  cp $PB/reports/floorplan_summary.txt $dir/reports/
  env POB_SDC=flow/pob_part/func.sdc POB_DIR=$dir $setting \
    $PNR -log $dir/logs/check.log tests/ci/$script.tcl > $dir/check.out 2>&1
  code=$?
  report=$(ls $dir/reports/place_checks_func.txt $dir/reports/floorplan_targets.txt 2>/dev/null | head -1)
  missed=""
  for key in $keys; do
    if [ -z "$report" ] || ! awk -v key="$key" '$1 == key && ($2 == "FAIL" || $2 + 0 > 0) { found = 1 } END { exit !found }' "$report"; then
      missed="$missed $key"
    fi
  done
  if [ $code -ne 0 ] && [ -z "$missed" ]; then
    echo "PASS $name: failed on $keys"
  else
    echo "FAIL $name: exit $code, not failed on:$missed ($dir/check.out)"
    status=1
  fi
done
# the equivalence check on the placed netlist with one AND gate made an OR
dir=$out/equivalence
rm -rf $dir
mkdir -p $dir
awk '!done && /AND2x2_ASAP7_75t_R / { sub(/AND2x2_ASAP7_75t_R /, "OR2x2_ASAP7_75t_R "); done = 1 } { print }' \
  $PB/place.v > $dir/place.v
: "${EQ:?the equivalence command, as make part-bad-inputs gives it}"
$EQ -top pob_part -netlist $dir/place.v -stages $PB/stages -out $dir/eq -clock clk -hold scan_en=0 -remove scan_out \
  > $dir/check.out 2>&1
code=$?
if [ $code -eq 1 ]; then
  echo "PASS equivalence: a difference found (exit 1)"
else
  echo "FAIL equivalence: exit $code, not 1 ($dir/check.out)"
  status=1
fi

exit $status
