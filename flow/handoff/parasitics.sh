#!/bin/bash
# usage: parasitics.sh CONFIG VARIANT DEF COPY WHOLE OWN PREFIX
set -eo pipefail

config=$1 variant=$2 def=$3 copy=$4 whole=$5 own=$6 prefix=$7

if [ -f "$whole/report.json" ] && tclsh flow/handoff/match_run.tcl "$whole/report.json" "$def" "$copy" >&2; then
  run=$whole
else
  echo "no whole sign-off run of $def in $whole; extracting in $own" >&2
  signoff run "$config" -D variant="$variant" -j "${POB_THREADS:-8}" --only parasitics --out "$own" >&2
  tclsh flow/handoff/match_run.tcl "$own/report.json" "$def" "$copy" >&2
  run=$own
fi

for corner in SS TT FF; do
  cp "$run/parasitics/$corner.spef" "${prefix}_$corner.spef"
done
echo "$run"
