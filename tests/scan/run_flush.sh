#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
: "${FLOW_HOME:?FLOW_HOME is not set}"

VARIANT=${VARIANT:-base}
B=build/scan$([ "$VARIANT" = base ] || echo "-$VARIANT")
THREADS=4
PB=build/pob_part/$VARIANT
TB=build/pob_top/$VARIANT
MODELS="$B/cells/cells.v $B/cells/icg.v tb/models/fakeram_256x128.sv"
# synchroniser wrappers at the top, as many as the flow expects
TOP_SYNC=$(echo 'source flow/pob_top/setup.tcl; puts $::LVL(sync_wrappers)' | tclsh) \
  || { echo "FAIL no synchroniser count from flow/pob_top/setup.tcl"; exit 1; }
T0=$SECONDS
status=0
mkdir -p $B

say() { echo "[$((SECONDS - T0)) s] $*"; }
die() { echo "FAIL $*"; exit 1; }

# 1. Functional models of every cell of the kit (three Vts), from Liberty.
# read_liberty leaves out the clock gate (a statetable), which tb/models has.
cells() {
  mkdir -p $B/cells
  local lib=$FLOW_HOME/platforms/asap7/lib/NLDM cmd="" f
  for vt in RVT LVT SLVT; do
    for fam in SEQ INVBUF SIMPLE AO OA; do
      f=$(ls $lib/asap7sc7p5t_${fam}_${vt}_TT_nldm_2*.lib* 2>/dev/null | head -1)
      [ -n "$f" ] || die "no Liberty for $fam $vt in $lib"
      cmd="$cmd read_liberty -ignore_miss_func -ignore_miss_dir $f;"
    done
  done
  yosys -q -p "$cmd write_verilog -noattr $B/cells/cells.v" > $B/cells/yosys.log 2>&1 \
    || die "cell models: yosys failed ($B/cells/yosys.log)"
  # every clock gate of the kit under the bench model's body; the clock
  # tree copies gates at other sizes and Vts (ICGx4 SLVT in the partition)
  : > $B/cells/icg.v
  for name in $(for f in $lib/asap7sc7p5t_SEQ_*VT_TT_nldm_2*.lib*; do zcat -f $f; done \
      | grep -o 'cell *( *"\?ICG[A-Za-z0-9_]*' | grep -o 'ICG[A-Za-z0-9_]*' | sort -u); do
    sed "s/^module ICGx1_ASAP7_75t_R /module $name /" tb/models/ICGx1_ASAP7_75t_R.sv >> $B/cells/icg.v
  done
  grep -q '^module ICGx1_ASAP7_75t_R ' $B/cells/icg.v || die "cell models: no clock gate in the kit's Liberty"
}

# leaves out instances with no connection (fillers, taps, decaps).
strip_phys() { grep -v -E '^ [A-Za-z0-9_]+ [^ ]+ \(\);$' "$1" > "$2"; }

# 2. Netlists
part_netlist() {
  mkdir -p $B/part
  [ -f $PB/final.v ] || die "no $PB/final.v"
  strip_phys $PB/final.v $B/part/netlist.v
  echo "$PB/final.v $(date -r $PB/final.v '+%F %T')" > $B/part/source.txt
  PART_REPORT=$PB/reports/scan_chains.txt
  if [ -n "${ECO_FROM:-}" ]; then eco_report part $PB; PART_REPORT=$B/part/eco_chains.txt; fi
}

# An ECO revision's chains are its start revision's, traced by the start's
# flush, less the registers that the ECO removed (flow/common/eco_chains.tcl).
eco_report() {  # eco_report LEVEL LAYOUT_DIR, into $B/LEVEL/eco_chains.txt
  local start=build/scan-$ECO_FROM/$1 out=$B/$1/eco_chains.txt
  [ -f $start/chain_flops.txt ] || die "no trace of the $ECO_FROM revision in $start: run its flush first"
  tclsh flow/common/eco_chains.tcl $start $2/reports/${VARIANT}_changes.txt $out > $B/$1/eco_chains.log 2>&1 \
    || die "$1: chain report of the ECO ($B/$1/eco_chains.log)"
}

top_netlist() {
  mkdir -p $B/top
  local src="${TOP_NETLIST:-}" t=0 m f
  for f in $TB/final.v $TB/cts.def $TB/place.def; do
    [ -z "${TOP_NETLIST:-}" ] || break
    [ -f $f ] || continue
    m=$(stat -c %Y $f)
    if [ "$m" -gt "$t" ]; then t=$m; src=$f; fi
  done
  [ -n "$src" ] || die "no netlist of pob_top in $TB"
  case $src in
    *.v) strip_phys $src $B/top/netlist.v ;;
    *.def)
      POB_DEF=$src POB_PART_LEF=$PB/pob_part.lef POB_V=$B/top/from_def.v \
        openroad -no_init -no_splash -exit -threads $THREADS tests/scan/def_to_verilog.tcl \
        > $B/top/def_to_verilog.log 2>&1 || die "top netlist from $src ($B/top/def_to_verilog.log)"
      strip_phys $B/top/from_def.v $B/top/netlist.v ;;
  esac
  echo "$src $(date -r $src '+%F %T')" > $B/top/source.txt
  # the flow's lengths: the clock stage stitches the top's chains again
  # (flow/pob_top/restitch.tcl); before it, the placement's stitch stands.
  case $src in
    *place.def) TOP_REPORT=$TB/reports/place_summary.txt ;;
    *) TOP_REPORT=$TB/reports/cts_summary.txt ;;
  esac
  if [ -n "${ECO_FROM:-}" ]; then eco_report top $TB; TOP_REPORT=$B/top/eco_chains.txt; fi
}

# 3. Structure
trace() {  # trace LEVEL DIR NETLIST [extra args]
  local lvl=$1 dir=$2 nl=$3; shift 3
  tclsh tests/scan/trace_chains.tcl -level $lvl -netlist $nl -models "$MODELS" -out $dir "$@" \
    > $dir/trace.log 2>&1
}

# 4. The bench: build, then run
build() {  # build DIR NETLISTS DEFINES JOBS
  local dir=$1 nl=$2 def=$3 jobs=$4
  verilator --binary --timing -j $jobs --build-jobs $jobs --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING $def \
    --top-module scan_flush_tb -o flush_tb --Mdir $dir/obj \
    rtl/pob_pkg.sv tests/scan/scan_flush_tb.sv $nl $MODELS > $dir/build.log 2>&1
}
flush() {  # flush DIR: 0 only on BENCH PASS as the last line
  local dir=$1
  $dir/obj/flush_tb +expect=$dir/expect.txt > $dir/flush.log 2>&1
  local rc=$?
  [ $rc = 0 ] && [ "$(grep -v '^- ' $dir/flush.log | tail -1)" = "BENCH PASS" ]
}

npass=0; nfail=0
verdict() {  # verdict NAME OK(0/1) LOG
  if [ "$2" = 0 ]; then echo "PASS $1"; npass=$((npass + 1))
  else echo "FAIL $1 ($3)"; nfail=$((nfail + 1)); status=1; fi
}
finish() { say "done"; echo "scan-flush: $npass passed, $nfail failed"; exit $status; }

levels=${*:-part top}
if [ "$levels" = broken ]; then levels="broken"; fi

say "cell models"
cells

if [[ " $levels " == *" part "* || " $levels " == *" top "* || " $levels " == *" broken "* ]]; then
  say "pob_part netlist: $PB/final.v"
  part_netlist
  trace pob_part $B/part $B/part/netlist.v -report $PART_REPORT; part_trace=$?
  cat $B/part/trace.log
fi

if [ "$levels" = broken ]; then
  # two broken copies of the partition, each traced and flushed: chain 1 cut
  # before its 500th flop; the SI of chain 2's 300th and 900th flops
  # exchanged. Each must fail both the trace and the flush. Five more copies
  # are traced only (seconds each): a plain flop in chain 0, a scan flop's SE
  # tied high, and at the top a top chain's flop clocked from reg_clk,
  # u_part0's scan_in[0] and scan_in[1] exchanged, and the acknowledge
  # synchroniser's first stage renamed.
  fl_at() { awk -v k=$1 -v n=$2 '$1==k && $2==n {print $3}' $3/chain_flops.txt; }
  a=$(fl_at 1 500 $B/part); s1=$(fl_at 2 300 $B/part); s2=$(fl_at 2 900 $B/part)
  p0=$(fl_at 0 700 $B/part); p3=$(fl_at 3 100 $B/part)
  [ -n "$a" ] && [ -n "$s1" ] && [ -n "$s2" ] && [ -n "$p0" ] && [ -n "$p3" ] \
    || die "broken: chains too short for the chosen flops"
  for kind in cut swap plain se; do
    d=$B/broken_$kind; mkdir -p $d
    case $kind in
      cut)   tclsh tests/scan/break_netlist.tcl $B/part/netlist.v $d/netlist.v cut "$a" ;;
      swap)  tclsh tests/scan/break_netlist.tcl $B/part/netlist.v $d/netlist.v swap "$s1" "$s2" ;;
      plain) tclsh tests/scan/break_netlist.tcl $B/part/netlist.v $d/netlist.v plain "$p0" ;;
      se)    tclsh tests/scan/break_netlist.tcl $B/part/netlist.v $d/netlist.v pin "$p3" SE "1'b1" ;;
    esac || die "break_netlist $kind"
    trace pob_part $d $d/netlist.v -report $PART_REPORT; tr=$?
    grep -E '^(FAIL|checks)' $d/trace.log
    [ $tr != 0 ]; verdict "broken_$kind: structural trace fails" $? $d/trace.log
    case $kind in cut|swap) ;; *) continue ;; esac
    # the bench runs on the flow's lengths and the intact netlist's parity:
    # the broken copy is judged against what the layout should be.
    cp $B/part/expect.txt $d/expect.txt
    say "broken_$kind: build"
    build $d $d/netlist.v "" $THREADS || die "broken_$kind: build ($d/build.log)"
    flush $d; fl=$?
    grep -E '^(CHAIN|FAIL|BENCH)' $d/flush.log
    [ $fl != 0 ] && grep -q '^BENCH FAIL' $d/flush.log; verdict "broken_$kind: flush fails" $? $d/flush.log
  done
  # the intact top first: a broken copy must add faults to what it has.
  top_netlist
  trace pob_top $B/top $B/top/netlist.v -report $TOP_REPORT -part $B/part/netlist.v \
    -part_chains $B/part -part_report $PART_REPORT -sync "$TOP_SYNC"
  t0=$(fl_at 32 10 $B/top)
  [ -n "$t0" ] || die "broken: no 10th flop on chain 32 of the top"
  for kind in clock ports sync; do
    d=$B/broken_top_$kind; mkdir -p $d
    case $kind in
      clock) tclsh tests/scan/break_netlist.tcl $B/top/netlist.v $d/netlist.v pin "$t0" CLK reg_clk ;;
      ports) tclsh tests/scan/break_netlist.tcl $B/top/netlist.v $d/netlist.v pin u_part0 scan_in \
               "{scan_in[3], scan_in[2], scan_in[0], scan_in[1]}" ;;
      sync)  grep -q 'u_sync_ack\.sync_first' $B/top/netlist.v \
               && sed 's/u_sync_ack\.sync_first/u_sync_ack.ack_first/' $B/top/netlist.v > $d/netlist.v ;;
    esac || die "break_netlist $kind"
    trace pob_top $d $d/netlist.v -report $TOP_REPORT -part $B/part/netlist.v \
      -part_chains $B/part -part_report $PART_REPORT -sync "$TOP_SYNC"; tr=$?
    grep -E '^(FAIL|checks)' $d/trace.log
    [ $tr != 0 ] && [ $(grep -c '^FAIL' $d/trace.log) -gt $(grep -c '^FAIL' $B/top/trace.log) ]
    verdict "broken_top_$kind: structural trace fails beyond the intact top's faults" $? $d/trace.log
  done
  finish
fi

if [[ " $levels " == *" top "* ]]; then
  say "pob_top netlist"
  top_netlist
  say "pob_top netlist: $(cat $B/top/source.txt)"
  if [ $part_trace = 0 ]; then
    trace pob_top $B/top $B/top/netlist.v -report $TOP_REPORT -part $B/part/netlist.v \
      -part_chains $B/part -part_report $PART_REPORT -sync "$TOP_SYNC"; top_trace=$?
    cat $B/top/trace.log
  else
    echo "pob_top: not traced, the partition's trace failed"; top_trace=1
  fi
fi

# builds side by side, the threads shared (four in all).
say "Verilator builds"
jobs=$((THREADS / $(echo $levels | wc -w)))
pids=()
for lvl in $levels; do
  case $lvl in
    part) build $B/part $B/part/netlist.v "" $jobs & pids+=($!) ;;
    top)  build $B/top "$B/top/netlist.v $B/part/netlist.v" "+define+POB_TOP" $jobs & pids+=($!) ;;
    *) die "unknown level $lvl" ;;
  esac
done
i=0
for lvl in $levels; do
  wait ${pids[$i]}; rc=$?; i=$((i + 1))
  [ $rc = 0 ] || { verdict "$lvl: build" 1 $B/$lvl/build.log; continue; }
  say "$lvl: flush"
  flush $B/$lvl; fl=$?
  grep -E '^(CHAIN|FAIL|FLUSH|BENCH)' $B/$lvl/flush.log
  if [ $lvl = part ]; then tr=$part_trace; else tr=$top_trace; fi
  verdict "$lvl: structure ($(cat $B/$lvl/source.txt))" $tr $B/$lvl/trace.log
  verdict "$lvl: flush" $fl $B/$lvl/flush.log
done
finish
