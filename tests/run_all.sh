#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
rm -rf build/ci/results
mkdir -p build/ci/results

# job slots of the sign-off runs
# Sign-off builds the top's bench three times (bench, coverage, mutants). Each
# build holds four slots while a single compiler process does most of its
# work, so the top's run gets twelve slots whatever the core count, and the
# three builds run side by side. Results do not depend on the slot count.
TOP_JOBS=${TOP_JOBS:-12}
PART_JOBS=${PART_JOBS:-4}
EARLY_JOBS=${EARLY_JOBS:-2}

# the flow's thread count is pinned, so that its results repeat
export THREADS=1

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
  echo "$verdict $name ($((SECONDS - start)) s, done at $SECONDS s): $*"
}

# sign-off's verdict line decides, since --only ends in PARTIAL with exit 0
signoff_partial() {
  local out code
  out=$(signoff run "$@" 2>&1)
  code=$?
  echo "$out"
  [ "$code" = 0 ] && grep -q '^SIGNOFF PARTIAL' <<< "$out"
}

# after STEP COMMAND...: COMMAND runs only once STEP has passed, so that no
# step reads what an earlier run left in build/
after() {
  local verdict
  read -r verdict _ < build/ci/results/$1 2> /dev/null
  [ "${verdict:-}" = PASS ] || { echo "not run: step $1 did not pass"; return 1; }
  shift
  "$@"
}

# The checks of the placed partition run side by side. Each of their makes
# takes place.done as it stands after part_place, so that none of them
# rewrites the flow's key files while another one reads them.
placed() { after part_place make -o build/pob_part/base/place.done "$@"; }

# The same for the final revision's RTL, which steps side by side read as
# rtl_final left it.
patched() { after rtl_final "$1" -o build/rtl/final/patch.done "${@:2}"; }

top_verification() {
  step top_verif signoff_partial signoff/pob_top.toml --only lock,design,bench,coverage,mutants \
    --out build/ci/top_verif -j $TOP_JOBS
}

flow() {
  step top_synth make top-synth &
  local synth=$!
  step part_place make part-place
  step part_checks placed part-place-checks &
  step part_targets placed part-targets &
  step part_eq placed part-eq &
  step part_bad placed part-bad-inputs &
  step part_early after part_place signoff_partial signoff/pob_part.toml --early build/pob_part/base/place.def \
    --out build/ci/part_early -j $EARLY_JOBS &
  step part_views placed part-placed-views
  wait $synth
  step top_sync after top_synth make -o build/pob_top/base/synth.done top-sync-wrappers &
  step top_early after top_synth after part_views signoff_partial signoff/pob_top.toml --early build/pob_top/base/synth.v \
    -D part_views=build/pob_part/base/placed_views --out build/ci/top_early -j $EARLY_JOBS
  wait
}

# The final revision's top bench is left to make signoff VARIANT=final, whose
# whole sign-off runs it: its own build of the top's bench takes as long as
# the base's. The partition's bench on the final revision stays, since it
# builds in a minute or two.
partition() {
  step part_verif signoff_partial signoff/pob_part.toml --only lock,design,bench,coverage,mutants \
    --out build/ci/part_verif -j $PART_JOBS
  step model python3 model/run_tests.py
  step rtl_final make rtl-final
  final_resets &
  step part_final_bench after rtl_final signoff_partial signoff/pob_part.toml -D variant=final --only design,bench \
    --out build/ci/part_final -j $PART_JOBS
  step four_state make four-state
  step four_state_final patched make four-state REV=final
  step four_state_broken make four-state-broken
  step block_figures bash tests/block_figures_test.sh
  step gaps_test make gaps-test
  wait
}

# reset runs of both revisions (project specification, section Reset), in
# both simulators, beside the rest
resets() {
  step base_reset_faults make reset-faults REV=base
  step base_reset_tests make reset-tests REV=base
}
final_resets() {
  step final_reset_faults patched make reset-faults REV=final
  step final_reset_tests patched make reset-tests REV=final
}

top_verification &
flow &
resets &
partition
wait
echo "all steps done at $SECONDS s"

steps="model part_verif top_verif rtl_final part_final_bench four_state four_state_broken gaps_test part_place part_checks part_targets part_eq part_bad part_early part_views top_synth top_sync top_early block_figures four_state_final base_reset_faults base_reset_tests final_reset_faults final_reset_tests"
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
