#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
rm -rf build/ci/results
mkdir -p build/ci/results

# the bench runs get every core but the flow's one thread and the final
# revision's two, because they take most of the time
THREADS=${THREADS:-4}
VERIFY_JOBS=${VERIFY_JOBS:-$(( $(nproc) > 6 ? $(nproc) - 5 : 1 ))}

listed() { grep -q "^$1[[:space:]]" tests/misses.txt 2>/dev/null; }

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  local verdict
  if "$@" > "$log" 2>&1; then
    verdict=PASS
  elif listed "$name"; then
    verdict=MISS
  else
    verdict=FAIL
  fi
  echo "$verdict $((SECONDS - start))" > build/ci/results/$name
  echo "$verdict $name ($((SECONDS - start)) s): $*"
}

# sign-off's verdict line decides, since --only ends in PARTIAL with exit 0
signoff_partial() {
  local out code
  out=$(signoff run "$@" 2>&1)
  code=$?
  echo "$out"
  [ "$code" = 0 ] && grep -q '^SIGNOFF PARTIAL' <<< "$out"
}

verification() {
  step part_verif  signoff_partial signoff/pob_part.toml --only lock,design,bench,coverage,mutants --out build/ci/part_verif -j $VERIFY_JOBS
  step top_verif   signoff_partial signoff/pob_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top_verif -j $VERIFY_JOBS
}

flow() {
  export THREADS=1
  step model         python3 model/run_tests.py
  step part_place    make part-place
  step part_checks   make part-place-checks
  step part_targets  make part-targets
  step part_eq       make part-eq
  step part_bad      make part-bad-inputs
  step part_early    signoff_partial signoff/pob_part.toml --early build/pob_part/base/place.def --out build/ci/part_early -j 1
  step part_views    make part-placed-views
  step top_synth     make top-synth
  step top_early     signoff_partial signoff/pob_top.toml --early build/pob_top/base/synth.v \
                       -D part_views=build/pob_part/base/placed_views --out build/ci/top_early -j 1
  step block_figures bash tests/block_figures_test.sh
}

# final revision (its RTL is the base's with eco/cut_through.patch applied),
# then the four-state runs
final_revision() {
  step rtl_final         make rtl-final
  step part_final_bench  signoff_partial signoff/pob_part.toml -D variant=final --only design,bench --out build/ci/part_final -j 2
  step top_final_bench   signoff_partial signoff/pob_top.toml -D variant=final --only design,bench --out build/ci/top_final -j 2
  step four_state        make four-state
  step four_state_broken make four-state-broken
}

flow &
final_revision &
verification
wait

steps="model part_verif top_verif rtl_final part_final_bench top_final_bench four_state four_state_broken part_place part_checks part_targets part_eq part_bad part_early part_views top_synth top_early block_figures"
passed=0
failed=0
unlisted=0
for name in $steps; do
  read -r verdict seconds < build/ci/results/$name 2>/dev/null || { verdict=FAIL; seconds=0; }
  case $verdict in
    PASS)
      passed=$((passed + 1))
      continue
      ;;
    MISS)
      echo "listed miss $name: $(grep "^$name[[:space:]]" tests/misses.txt | cut -f2-)"
      ;;
    *)
      unlisted=$((unlisted + 1))
      echo "failed $name after $seconds s, last lines of build/ci/$name.log:"
      ;;
  esac
  failed=$((failed + 1))
  tail -n 25 build/ci/$name.log 2>/dev/null | sed 's/^/  | /'
done
echo "$passed passed, $failed failed"
[ "$unlisted" = 0 ]
