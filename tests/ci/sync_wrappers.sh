#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
NETLIST=${NETLIST:-build/pob_top/base/synth.v}
out=build/ci/sync_wrappers
mkdir -p $out
status=0
[ -f "$NETLIST" ] || { echo "FAIL no netlist $NETLIST"; exit 1; }

# the netlist as synthesised: four wrappers, each first stage paired
tclsh tests/ci/sync_wrappers.tcl $NETLIST $out/netlist.txt > $out/netlist.out 2>&1
code=$?
if [ $code -eq 0 ] && [ "$(grep -c '^pair ' $out/netlist.txt)" -eq 4 ]; then
  echo "PASS netlist: $(grep -c '^pair ' $out/netlist.txt) pairs"
  sed -n 's/^pair /  | /p' $out/netlist.txt
else
  echo "FAIL netlist: exit $code ($out/netlist.out)"
  status=1
fi

# case  the error that the case must give
cases=(
  "renamed    u_regs.u_sync_ack has sync_last but no sync_first"
  "missing    3 synchroniser wrappers found, 4 expected"
  "no_second  has no second stage"
  "extra      5 synchroniser wrappers found, 4 expected"
)
for line in "${cases[@]}"; do
  read -r name message <<< "$line"
  tclsh tests/ci/sync_wrappers.tcl $NETLIST $out/$name.txt tests/cases/sync_wrappers/$name.tcl > $out/$name.out 2>&1
  code=$?
  if [ $code -eq 1 ] && grep -qF -- "$message" $out/$name.out; then
    echo "PASS $name: $(cat $out/$name.out)"
  else
    echo "FAIL $name: exit $code, not '$message' ($out/$name.out)"
    status=1
  fi
done
exit $status
