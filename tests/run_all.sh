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
step model         python3 model/run_tests.py
# Function: benches, coverage and mutants at both levels. The goals (stream_gbps,
# handoff_cycles, the IR shares of DR-10) are judged in the whole sign-off runs.
step part_verif    signoff_only signoff/pob_part.toml design,bench,coverage,mutants build/ci/part_verif
step top_verif     signoff_only signoff/pob_top.toml design,bench,coverage,mutants build/ci/top_verif
# The partition's flow from RTL to routed layout and views, then each level's
# constraints against its limits on its synthesised netlist.
step part_flow     make part
step part_early    signoff run signoff/pob_part.toml --early build/pob_part/base/synth.v --out build/ci/part_early
step top_synth     make top-synth
step top_early     signoff run signoff/pob_top.toml --early build/pob_top/base/synth.v --out build/ci/top_early
step part_scan     bash tests/scan/run_flush.sh part
# The whole partition sign-off, rebuilt from committed files: SIGNOFF PASS or fail.
step part_signoff  make part-signoff
# The block's own figures and the DR-10 IR sum: each failing case must fail;
# the real inputs where they exist (the top's whole sign-off is not run here).
step block_figures bash tests/block_figures_test.sh
echo "$passed passed, $failed failed"
[ "$unlisted" = 0 ]
