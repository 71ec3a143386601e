#!/bin/bash
# proves the filter of the working tree cycle-exact against release 1.1's, bank by bank,
# and must fail on a copy with the two tops' floor tests swapped
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${1:?usage: tests/equiv/run.sh BUILD_DIR}
release=${RELEASE:-ce5eb10}
banks=${BANKS:-0 1 2 3 4 5 6 7}
here=$PWD/tests/equiv
mkdir -p "$build"
build=$(cd "$build" && pwd)

stop() {
  echo "EQUIV FAIL: $*"
  exit 1
}

prove() {
  local name=$1 bank=$2 kind=$3
  local dir=$build/$name
  rm -rf "$dir"
  mkdir -p "$dir/gold" "$dir/gate"
  for file in vertex_filter.v clock_gate.v vertex_store_ram.v; do
    git show "$release:rtl/$file" > "$dir/gold/$file" || stop "no rtl/$file at $release"
  done
  cp rtl/clock_gate.v rtl/vertex_store_ram.v "$dir/gate/"
  python3 "$here/vertex_filter_gate.py" rtl/vertex_filter.v "$dir/gate/vertex_filter.v" "$kind" || stop "gate of $name"
  cp "$here/cells.v" "$dir/"
  sed "s/@BANK@/$bank/" "$here/vertex_filter.eqy" > "$dir/filter.eqy"
  (cd "$dir" && timeout 1800 eqy -j 4 -f filter.eqy > eqy.log 2>&1)
  local status=$?
  tail -3 "$dir/eqy.log"
  if grep -q "DONE (PASS, rc=0)" "$dir/eqy.log" && [ $status -eq 0 ]; then
    echo "$name: PASS"
    return 0
  fi
  echo "$name: not proved (eqy exit $status)"
  return 1
}

failed=0
for bank in $banks; do
  prove "filter_$bank" "$bank" good || failed=1
done
if prove filter_bad 1 bad; then
  stop "the proof passed a filter whose tops' floor tests are swapped"
fi
grep -q "Failed to prove equivalence of partition" "$build/filter_bad/eqy.log" \
  || stop "the bad copy did not reach its proof"
echo "filter_bad: fails as it should"
[ $failed -eq 0 ] || stop "a filter is not proved equal to release $release"
echo "EQUIV PASS"
