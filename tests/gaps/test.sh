#!/usr/bin/env bash
# The short-edge gap check on generated cases (tests/gaps/cases.rb): the
# good case, whose gaps all stand at the least legal width, passes with no
# gap counted; each bad case fails with a gap of its class; a missing GDS
# fails.
set -uo pipefail
cd "$(dirname "$0")/../.."
dir=build/gaps/cases
rm -rf "$dir"
mkdir -p "$dir"
klayout -b -r tests/gaps/cases.rb -rd out="$dir" > "$dir/cases.log" 2>&1 || { echo "FAIL cases: generator stopped"; exit 1; }
status=0
check() {  # NAME EXPECT(PASS|FAIL) [CLASS]
  local name=$1 expect=$2 cls=${3:-} got
  if bash flow/common/gaps.sh "$dir/$name.gds" "$dir/$name" 2 > "$dir/$name.out" 2>&1; then got=PASS; else got=FAIL; fi
  if [ "$got" != "$expect" ]; then
    echo "FAIL $name: the check gave $got, expected $expect"; status=1; return
  fi
  if [ -z "$cls" ]; then
    if [ "$(grep -cE '^count M[123] [a-z_0-9]+ 0$' "$dir/$name.txt" 2>/dev/null)" != 18 ]; then
      echo "FAIL $name: not all 18 counts are 0"; status=1; return
    fi
    echo "PASS $name: $got with no gap counted"; return
  fi
  if ! grep -qE "^count M3 $cls [1-9]" "$dir/$name.txt" 2>/dev/null; then
    echo "FAIL $name: no gap of class $cls counted"; status=1; return
  fi
  echo "PASS $name: $got with class $cls counted"
}
check good PASS ""
check bad_under18 FAIL under18
check bad_notch FAIL under18
check bad_end_end_14 FAIL under18
check bad_end_end FAIL end_end
check bad_end_mid FAIL end_mid
check bad_end_side FAIL end_side
check bad_mid_mid FAIL mid_mid
check bad_mid_side FAIL mid_side
check bad_end_mid_28 FAIL end_mid
check bad_mid_mid_24 FAIL mid_mid
if bash flow/common/gaps.sh "$dir/absent.gds" "$dir/absent" 2 > "$dir/absent.out" 2>&1; then
  echo "FAIL absent: the check passed without a GDS"; status=1
else
  echo "PASS absent: the check fails without a GDS"
fi
exit $status
