#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
: "${SIM:?SIM is not set: the simulator command that compiles and runs (tools/ make include)}"

# REV picks the RTL: rtl/ for the base, the patched copy for the final
rev=${REV:-base}
src=rtl
[ $rev = base ] || src=build/rtl/$rev
[ -d $src ] || { echo "FAIL: $src is missing (make rtl-$rev)"; exit 1; }

out=build/fourstate
[ $rev = base ] || out=build/fourstate/$rev
mkdir -p $out

run() {
  local name=$1 level=$2 rtl=$3 list=$out/$1.f log=$out/$1.log
  tclsh flow/common/design_files.tcl designs/pob_$level-base.json | sed "s|^rtl/|$rtl/|" > $list || return 1
  printf '%s\n' tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv tb/pob_${level}_fourstate_tb.sv >> $list
  $SIM -f $list --top pob_${level}_fourstate_tb > $log 2>&1
  local rc=$?
  if [ $rc = 0 ] && grep -q '^FOURSTATE PASS' $log && ! grep -q 'FOURSTATE FAIL\|FOURSTATE unknown' $log; then
    echo "PASS $name: $(grep '^FOURSTATE PASS' $log)"
    return 0
  fi
  echo "FAIL $name (exit $rc, $log):"
  grep -m 8 'FOURSTATE\|rror' $log | sed 's/^/  /'
  [ -s $log ] || echo "  empty log"
  return 1
}

# a copy of rtl/ with one reset line taken out
broken_copy() {
  local name=$1 file=$2 line=$3 dir=$out/$1/rtl
  rm -rf $out/$name
  mkdir -p $out/$name
  cp -r rtl $dir
  grep -qF "$line" $dir/$file || { echo "FAIL $name: '$line' not found in $file"; return 1; }
  grep -vF "$line" rtl/$file > $dir/$file
  diff rtl/$file $dir/$file > $out/$name/change.diff || true
}

status=0
for arg in "${@:-part top}"; do
  for what in $arg; do
    case $what in
      part|top)
        run $what $what $src || status=1 ;;
      broken)
        broken_copy broken_part pob_drain/pob_drain.sv "p_vld   <= 1'b0;" || status=1
        broken_copy broken_top pob_regs/pob_regs.sv "reg_ack  <= 1'b0;" || status=1
        for level in part top; do
          if run broken_$level $level $out/broken_$level/rtl > $out/broken_$level.verdict; then
            echo "FAIL broken_$level: the check passed a copy without the reset ($out/broken_$level/change.diff)"
            status=1
          else
            echo "PASS broken_$level: the check failed as it must"
            sed -n '2,4p' $out/broken_$level.verdict
          fi
        done ;;
      *) echo "unknown level $what"; status=1 ;;
    esac
  done
done
exit $status
