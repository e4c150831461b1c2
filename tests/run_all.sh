#!/usr/bin/env bash
# The project's test command, which CI runs. Every step runs and is counted.
# A failing step passes the run only if tests/misses.txt lists it with its
# reason, and a listed miss is still counted as failed.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
THREADS=${THREADS:-4}
export THREADS
passed=0
failed=0
unlisted=0

listed() { grep -q "^$1[[:space:]]" tests/misses.txt 2>/dev/null; }

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    if listed "$name"; then
      echo "FAIL $name ($((SECONDS - start)) s, listed miss: $(grep "^$name[[:space:]]" tests/misses.txt | cut -f2-))"
    else
      unlisted=$((unlisted + 1))
      echo "FAIL $name ($((SECONDS - start)) s), last lines:"
    fi
    tail -n 25 "$log" | sed 's/^/  | /'
  fi
}

# sign-off's verdict line decides, since --only ends in PARTIAL with exit 0
signoff_partial() {
  local out code
  out=$(signoff run "$@" -j "$THREADS" 2>&1)
  code=$?
  echo "$out"
  [ "$code" = 0 ] && grep -q '^SIGNOFF PARTIAL' <<< "$out"
}

# model and function
step model         python3 model/run_tests.py
step part_verif    signoff_partial signoff/pob_part.toml --only lock,design,bench,coverage,mutants --out build/ci/part_verif
step top_verif     signoff_partial signoff/pob_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top_verif

# the partition through global placement, its checks and its proof
step part_place    make part-place
step part_checks   make part-place-checks
step part_targets  make part-targets
step part_eq       make part-eq
step part_bad      make part-bad-inputs
step part_early    signoff_partial signoff/pob_part.toml --early build/pob_part/base/place.def --out build/ci/part_early

# the top on its synthesized netlist
step top_synth     make top-synth
step top_early     signoff_partial signoff/pob_top.toml --early build/pob_top/base/synth.v --out build/ci/top_early

step block_figures bash tests/block_figures_test.sh

echo "$passed passed, $failed failed"
[ "$unlisted" = 0 ]
