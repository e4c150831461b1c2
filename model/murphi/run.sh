#!/bin/bash
# usage: run.sh NAME SOURCE EXPECT [CONST=VALUE ...]
# EXPECT is "pass", or the text of the error that a broken rule must raise.
set -eo pipefail

name=$1
src=$2
expect=$3
shift 3
out=${MODEL_OUT:-build/model/murphi}
limit=${MODEL_LIMIT:-300}
mkdir -p "$out"

# variant of the model
cp "$src" "$out/$name.m"
for arg in "$@"; do
  key=${arg%%=*}
  val=${arg#*=}
  sed -i "s/^\(  $key *:\).*;/\1 $val;/" "$out/$name.m"
  grep -q "^  $key *: $val;" "$out/$name.m" || { echo "model $name: no constant $key in $src"; exit 1; }
done

# -mcx16: the verifier's seen set uses 16-byte compare-and-swap
rumur --deadlock-detection off --threads ${MODEL_THREADS:-2} "$out/$name.m" -o "$out/$name.c"
gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

start=$(date +%s)
set +e
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
rc=$?
set -e
secs=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -1 | cut -d' ' -f1)

if [ "$rc" = 124 ]; then
  echo "model $name: FAIL, over ${limit} s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ "$rc" = 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "model $name: pass, $states states in $secs s"
    exit 0
  fi
  echo "model $name: FAIL (exit $rc), see $out/$name.log"
  grep -m3 "failed\|violated\|undefined\|not hit" "$out/$name.log" || true
  exit 1
fi
if [ "$rc" != 0 ] && grep -q "$expect" "$out/$name.log"; then
  case $src in
    *pointer.m) python3 "$(dirname "$src")/trace.py" "$out/$name.log" > "$out/$name.trace" ;;
  esac
  echo "model $name: fails as it must ($expect), $states states in $secs s"
  exit 0
fi
echo "model $name: FAIL, the broken rule was not caught (exit $rc)"
exit 1
