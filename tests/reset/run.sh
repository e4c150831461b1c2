#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
: "${SIM:?SIM is not set: the simulator command that compiles and runs (tools/ make include)}"

group=${1:-pass}
case $group in
  pass)   tests="reset_first reset_min reset_read" ;;
  faults) tests="reset_core reset_reg reset_ports" ;;
  *)      echo "usage: $0 pass|faults"; exit 2 ;;
esac

# the revision's RTL from its design file, and +rev as its bench list passes it
rev=${REV:-base}
[ -f designs/pob_top-$rev.json ] || { echo "FAIL: no design file for revision $rev"; exit 2; }
plusrev=
[ $rev = base ] || plusrev=+rev=$rev

out=build/reset/$rev/$group
mkdir -p $out
files="tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv $(tclsh flow/common/design_files.tcl designs/pob_top-$rev.json) tb/pob_top_tb.sv"
for f in $files; do
  [ -f $f ] || { echo "FAIL: $f is missing (make rtl-$rev)"; exit 1; }
done

# The bench's C++ is compiled without optimisation: at -Os one of its files
# took 38 minutes, against about 3 for the whole build at -O0, and a run
# takes a few seconds either way.
build() {
  local obj=$out/$1; shift
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 3 \
    -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 \
    --top-module pob_top_tb -o bench --Mdir $obj "$@" $files > $obj.log 2>&1 \
    || { echo "FAIL build $obj ($obj.log)"; tail -5 $obj.log; exit 1; }
}

status=0
verdict() {
  local name=$1 log=$2 rc=$3
  if [ $rc = 0 ] && [ "$(grep -c '^BENCH PASS' $log)" = 1 ] && ! grep -q 'BENCH FAIL\|%Error\|^ERROR' $log; then
    echo "PASS $name"
  else
    echo "FAIL $name (exit $rc, $log)"
    grep -m 3 'BENCH FAIL\|%Error\|^ERROR' $log | sed 's/^/  /'
    status=1
  fi
}

build obj
for t in $tests; do
  timeout 300 $out/obj/bench +test=$t $plusrev > $out/$t.verilator.log 2>&1
  verdict "$t verilator" $out/$t.verilator.log $?
  timeout 600 $SIM -f <(echo $files | tr ' ' '\n') --top pob_top_tb +test=$t $plusrev > $out/$t.sim.log 2>&1
  verdict "$t simulator" $out/$t.sim.log $?
done

# random starts run without the RTL's assertions, which a random state can trip
if [[ " $tests " == *" reset_min "* ]]; then
  build obj_noassert --no-assert
  for seed in 1 2 3; do
    timeout 300 $out/obj_noassert/bench +verilator+rand+reset+2 +verilator+seed+$seed +test=reset_min $plusrev \
      > $out/reset_min.random$seed.log 2>&1
    verdict "reset_min verilator random start $seed" $out/reset_min.random$seed.log $?
  done
fi
exit $status
