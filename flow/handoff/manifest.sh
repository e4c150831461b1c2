#!/bin/bash
# usage: manifest.sh OUT SOURCE... -- VIEW...
set -eo pipefail

out=$1
shift
sources=()
while [ "$1" != "--" ]; do sources+=("$1"); shift; done
shift

root=$(dirname "$out")
commit=$(git rev-parse HEAD)
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  commit="$commit, with uncommitted changes"
fi

for view in "$@"; do
  if [ ! -s "$view" ]; then
    echo "handoff: view missing or empty: $view" >&2
    exit 1
  fi
done

{
  echo "commit  $commit"
  for source in "${sources[@]}"; do echo "source  $source"; done
  echo
  printf '%-64s  %12s  %s\n' sha256 bytes view
  for view in "$@"; do
    printf '%-64s  %12s  %s\n' "$(sha256sum "$view" | cut -d' ' -f1)" "$(stat -c %s "$view")" "${view#$root/}"
  done
} > "$out.new"
mv "$out.new" "$out"
cat "$out"
