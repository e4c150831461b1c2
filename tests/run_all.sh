#!/usr/bin/env bash
# The project's test command (README, "Tests").
# Runs each named step, prints its verdict, and ends with "N passed, M failed".
# A failing step passes the run only if tests/misses.txt lists it, with its
# reason: a listed miss is still run and still counted as failed.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0; failed=0; unlisted=0
listed() { grep -q "^$1[[:space:]]" tests/misses.txt 2>/dev/null; }
step() {
  local name=$1; shift
  local log=build/ci/$name.log start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed+1)); echo "PASS $name ($((SECONDS-start)) s)"
  else
    failed=$((failed+1))
    if listed "$name"; then echo "FAIL $name (listed miss: $(grep "^$name[[:space:]]" tests/misses.txt | cut -f2-))"
    else unlisted=$((unlisted+1)); echo "FAIL $name ($((SECONDS-start)) s), last lines:"; fi
    tail -n 25 "$log" | sed 's/^/  | /'
  fi
}
signoff_only() {  # signoff_only CONFIG GROUPS OUT: a partial sign-off run; its exit code is the verdict
  signoff run "$1" --only "$2" --out "$3"
}
step model        python3 model/run_tests.py
step part_function signoff_only signoff/pob_part.toml design,bench build/ci/part_function
step top_function  signoff_only signoff/pob_top.toml design,bench build/ci/top_function
echo "$passed passed, $failed failed"
[ "$unlisted" = 0 ]
