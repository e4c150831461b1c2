#!/usr/bin/env bash
# Checks of sign-off's surviving mutants (doc/design_review.rst, Mutant
# survivors). Run from the repository's root; results go to build/mutants/.
#   run.sh proofs    the formal proofs of part 16, of the lost block and of
#                    final 108, each beside its failing input (final 108
#                    needs make rtl-final)
#   run.sh benches   bench cases on the design and on the mutants they kill
#   run.sh invariants  every bench run with the invariants of invariants.sv
#                    bound in, then the faults
#   run.sh faults    the inputs on which those invariant checks must fail
#   run.sh eq        the equivalence checker on each mutant of the partition
#                    (EQ_MUT and PART_RTL from make); passes only if it proves
#                    all, and finds the difference of a copy that must fail
set -euo pipefail

out=build/mutants
fails=0

stage() {
  for name in $(python3 tests/mutants/mutate.py list); do
    python3 tests/mutants/mutate.py "$name" "$out/$name"
  done
}

# The formal tool reads no concurrent assertion, and the RTL's own hold only
# in the benches: the copies for it end before the assertions.
strip_assertions() {
  sed '/^  \/\/ assertions$/,/^endmodule/{/^endmodule/!d}' "$1" > "$2"
  grep -q '^endmodule' "$2" || { echo "strip: no endmodule left in $2" >&2; exit 1; }
}

# verdict NAME EXPECTED LOG: the formal tool's last word against what is expected
verdict() {
  local got
  got=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$3" | tail -n 1)
  [[ -n $got ]] || got=NONE
  if [[ $got == "$2" ]]; then
    echo "ok    $1: $got as expected"
  else
    echo "FAIL  $1: $got, expected $2 (log $3)"
    fails=$((fails + 1))
  fi
}

proofs() {
  local fv=$out/fv task
  rm -rf "$fv"
  mkdir -p "$fv/src"
  cp rtl/pob_pkg.sv rtl/pob_common/pob_cg.sv tb/models/ICGx1_ASAP7_75t_R.sv tests/mutants/part16_miter.sv \
    tests/mutants/lost_block.sv "$fv/src/"
  for unit in pob_alloc pob_drain pob_ingress pob_wstage pob_credit; do
    strip_assertions "rtl/$unit/$unit.sv" "$fv/src/$unit.sv"
  done
  strip_assertions "$out/part16/unit/pob_alloc_mut.sv" "$fv/src/pob_alloc_mut.sv"
  strip_assertions "$out/part16_bit0/unit/pob_alloc_mut.sv" "$fv/src/pob_alloc_mut_bit0.sv"
  for name in top23 top100 lost126; do
    strip_assertions "$out/$name/unit/pob_alloc_mut.sv" "$fv/src/$name.sv"
  done
  cp tests/mutants/part16.sby tests/mutants/lost_block.sby "$fv/"

  # part 16 against the design must be proved; with bit 0 inverted instead
  # of bit 3, the same miter must fail
  for task in prove bit0; do
    (cd "$fv" && timeout 1800 sby -f part16.sby "$task" > "$task.log" 2>&1) || true
  done
  verdict "part 16, proof of equivalence" PASS "$fv/prove.log"
  verdict "part 16, bit 0 instead of bit 3" FAIL "$fv/bit0.log"

  # top 23 and 100 and the design's spare block must be proved; with all
  # blocks lost but two, an allocation must find nf empty
  for task in top23 top100 spare lost126; do
    (cd "$fv" && timeout 1800 sby -f lost_block.sby "$task" > "lost_block_$task.log" 2>&1) || true
  done
  verdict "top 23, lost block" PASS "$fv/lost_block_top23.log"
  verdict "top 100, lost block" PASS "$fv/lost_block_top100.log"
  verdict "design, spare block" PASS "$fv/lost_block_spare.log"
  verdict "126 blocks lost" FAIL "$fv/lost_block_lost126.log"

  # final 108 against the final revision's drain must be proved; with bit 1
  # stuck instead of bit 2, the same miter must fail
  mkdir -p "$fv/src/final"
  strip_assertions build/rtl/final/pob_drain/pob_drain.sv "$fv/src/final/pob_drain.sv"
  strip_assertions "$out/final108/unit/pob_drain_mut.sv" "$fv/src/final108.sv"
  strip_assertions "$out/final108_bit1/unit/pob_drain_mut.sv" "$fv/src/final108_bit1.sv"
  cp tests/mutants/drain108_miter.sv "$fv/src/"
  cp tests/mutants/drain108.sby "$fv/"
  for task in prove bit1; do
    (cd "$fv" && timeout 1800 sby -f drain108.sby "$task" > "drain108_$task.log" 2>&1) || true
  done
  verdict "final 108, proof of equivalence" PASS "$fv/drain108_prove.log"
  verdict "final 108, bit 1 instead of bit 2" FAIL "$fv/drain108_bit1.log"
}

# build_bench LEVEL RTL NAME [OPTIONS]: the level's bench in Verilator, on
# the RTL folder given, as sign-off builds it. With MUTANT_REUSE=1 a bench
# that is already built stays (the top's takes about 40 minutes).
build_bench() {
  local level=$1 rtl=$2 name=$3 dir=$out/bench/$3 files
  shift 3
  if [[ ${MUTANT_REUSE:-0} == 1 && -x $dir/obj/bench ]]; then
    echo "      $name: built bench reused"
    return 0
  fi
  files=$(tclsh flow/common/design_files.tcl "designs/$level-base.json" | sed "s#\(^\| \)rtl/#\1$rtl/#g")
  rm -rf "$dir"
  mkdir -p "$dir"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --Mdir "$dir/obj" --top-module "${level}_tb" -o bench -I. -Itb \
    "$@" tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv $files "tb/${level}_tb.sv" \
    > "$dir/build.log" 2>&1 || { echo "FAIL  bench build $name (log $dir/build.log)"; fails=$((fails + 1)); return 1; }
}

# run_case NAME PLUSARGS EXPECTED [REASON]: one run; EXPECTED is pass or
# fail, and a failing run must name REASON where one is given. Registers
# start at 0, as in sign-off's bench runs: the top's own assertions in
# pob_asg and pob_top are armed by rst alone, and a start of ones trips them
# before the reset has acted.
run_case() {
  local dir=$out/bench/$1 log got
  log="$dir/$(echo "$2" | tr -d '+' | tr ' =' '_-').log"
  timeout 600 "$dir/obj/bench" +verilator+seed+1 +verilator+rand+reset+0 $2 +period_ns=1.111 > "$log" 2>&1 || true
  if [[ $(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1) == "BENCH PASS" ]] &&
     ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    got=pass
  else
    got=fail
  fi
  if [[ $got == fail && -n ${4:-} ]] && ! grep -q -e "$4" "$log"; then
    echo "FAIL  $1 $2: failed, but not by the $4 (log $log)"
    fails=$((fails + 1))
  elif [[ $got == "$3" ]]; then
    echo "ok    $1 $2: $got${4:+ by the $4} as expected"
  else
    echo "FAIL  $1 $2: $got, expected $3 (log $log)"
    fails=$((fails + 1))
  fi
}

benches() {
  # top 3 is masked at the top; in the partition a full table shows it
  build_bench pob_part rtl part_design && run_case part_design +test=full_table pass
  build_bench pob_part "$out/top3/part/rtl" part_top3 && run_case part_top3 +test=full_table fail
}

# Each mutant against the design at the partition's ports, from the reset,
# scan_en held at 0. Exit 0 is a proof; 1 a difference and 2 no answer fail.
eq() {
  local name code files
  : "${EQ_MUT:?EQ_MUT is not set (make mutant-eq)}" "${PART_RTL:?PART_RTL is not set}"
  export POB_THREADS=4
  for name in part16 top3 top23 top100; do
    files=$(echo "$PART_RTL" | sed "s#\(^\| \)rtl/#\1$out/$name/part/rtl/#g")
    code=0
    $EQ_MUT -top pob_part -design "$PART_RTL" -mutant "$files" -out "$out/eq/$name" \
      -hold scan_en=0 -remove scan_out -budget 600 > "$out/eq/$name.log" 2>&1 || code=$?
    if ((code == 0)); then
      echo "ok    $name: proved equivalent by the equivalence checker"
    else
      echo "FAIL  $name: equivalence checker exit $code ($(grep -h -o 'Verdict: .*' "$out/eq/$name/eq.log" 2>/dev/null | cut -c1-120))"
      fails=$((fails + 1))
    fi
  done

  # a copy with sts_beat inverted must end in a difference
  files=$(echo "$PART_RTL" | sed "s#\\(^\\| \\)rtl/#\\1$out/sts_beat/part/rtl/#g")
  code=0
  $EQ_MUT -top pob_part -design "$PART_RTL" -mutant "$files" -out "$out/eq/sts_beat" \
    -hold scan_en=0 -remove scan_out -budget 600 > "$out/eq/sts_beat.log" 2>&1 || code=$?
  if ((code == 1)); then
    echo "ok    sts_beat: a difference (exit 1), as expected"
  else
    echo "FAIL  sts_beat: equivalence checker exit $code, expected 1 (a difference)"
    fails=$((fails + 1))
  fi
}

# The plusargs of a level's runs, as design.json lists them.
plusargs() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "designs/$1-base.json"
}

# the bench runs with the invariants bound in, on the design
invariants() {
  local args
  build_bench pob_part rtl part_inv --assert tests/mutants/invariants.sv || return 0
  while read -r args; do run_case part_inv "$args" pass; done < <(plusargs pob_part)
  build_bench pob_top rtl top_inv --assert -DPOB_TOP_CHECKS tests/mutants/invariants.sv || return 0
  while read -r args; do run_case top_inv "$args" pass; done < <(plusargs pob_top)
}

# the same checks on the inputs on which they must fail: the spare check on
# a copy whose reserved credits reach the kept block (the lost-block check,
# which fails at the same allocation and stops the run, left out), the
# table check bound into the partition alone, whose +test=limits fills the
# table, and the lost-block check with two blocks lost
faults() {
  build_bench pob_part "$out/spare_floor/part/rtl" part_inv_floor --assert -DPOB_NO_LOST_BLOCK tests/mutants/invariants.sv &&
    run_case part_inv_floor +test=review fail "spare check"
  build_bench pob_part rtl part_inv_table --assert -DPOB_PART_TABLE_CHECK tests/mutants/invariants.sv &&
    run_case part_inv_table +test=limits fail "table check"
  build_bench pob_part rtl part_inv_lost2 --assert -DPOB_LOST_TWO tests/mutants/invariants.sv &&
    run_case part_inv_lost2 +test=workload fail "lost-block check"
}

case "${1:-}" in
  proofs) stage; proofs ;;
  benches) stage; benches ;;
  invariants) stage; invariants; faults ;;
  faults) stage; faults ;;
  all) stage; proofs; benches; invariants; faults ;;
  eq) stage; mkdir -p "$out/eq"; eq ;;
  *) echo "usage: $0 proofs|benches|invariants|faults|all|eq" >&2; exit 2 ;;
esac

if ((fails)); then echo "mutant checks: $fails failed"; exit 1; fi
echo "mutant checks: all as expected"
