#!/usr/bin/env bash
# Short-edge gap check of one GDS (flow/common/gaps.drc):
#   bash flow/common/gaps.sh GDS OUT_PREFIX [THREADS]
# writes OUT_PREFIX.txt (counts, first places, verdict) and OUT_PREFIX.lyrdb
# (every marker), prints the summary and exits 0 only on a complete summary
# whose verdict is PASS. A missing GDS, a crash or a summary without all 18
# counts (three layers, six classes) fails.
set -uo pipefail
gds=$1
out=$2
threads=${3:-8}
here=$(dirname "$0")
[ -f "$gds" ] || { echo "gaps: FAIL, no GDS at $gds"; exit 1; }
mkdir -p "$(dirname "$out")"
# absolute paths: the check resolves a relative report path from the input's folder
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
out=$(cd "$(dirname "$out")" && pwd)/$(basename "$out")
rm -f "$out.txt" "$out.lyrdb"
if ! klayout -b -r "$here/gaps.drc" -rd input="$gds" -rd summary="$out.txt" -rd report="$out.lyrdb" \
     -rd threads="$threads" > "$out.log" 2>&1; then
  echo "gaps: FAIL, the check stopped (last lines of $out.log):"
  tail -n 5 "$out.log"
  exit 1
fi
[ -f "$out.txt" ] || { echo "gaps: FAIL, no summary written ($out.log)"; exit 1; }
cat "$out.txt"
counts=$(grep -cE '^count M[123] (under18|end_end|end_mid|end_side|mid_mid|mid_side) [0-9]+' "$out.txt")
[ "$counts" = 18 ] || { echo "gaps: FAIL, $counts of 18 counts in the summary"; exit 1; }
grep -q '^verdict PASS ' "$out.txt"
