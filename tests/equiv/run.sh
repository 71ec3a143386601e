#!/bin/bash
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

unproved() {
  sed -n 's/.*Failed to prove equivalence of partition \([^ ]*\)$/\1/p' "$1/eqy.log" | sort -u | xargs
}

# partitions with a counterexample
differing() {
  sed -n "s/.*Could not prove equivalence of partition '\([^']*\)' using strategy '[^']*': partitions not equivalent$/\1/p" \
    "$1/eqy.log" | sort -u | xargs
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

misses=""
failed=0
for bank in $banks; do
  prove "filter_$bank" "$bank" good || failed=1
done
if prove filter_bad 1 bad; then
  stop "the proof passed a filter whose tops' floor tests are swapped"
fi
grep -q "Failed to prove equivalence of partition" "$build/filter_bad/eqy.log" \
  || stop "the bad copy did not reach its proof"
[ -n "$(differing "$build/filter_bad")" ] || stop "the proof of the bad filter found no counterexample"
echo "filter_bad: fails as it should"
[ $failed -eq 0 ] || misses="$misses filter"

# the drain, chunk manager and partial chunk array, each with the proof's own
# edits on both sides
declare -A sources=(
  [drain_unit]="drain_unit.v bucket_select.v"
  [chunk_manager]="chunk_manager.v chunk_pool_ram.v"
  [partial_chunk_array]="partial_chunk_array.v"
)
gated="chunk_manager partial_chunk_array"

prepare() {
  local unit=$1 dir=$2 kind=$3
  rm -rf "$dir"
  mkdir -p "$dir/release" "$dir/gold" "$dir/gate"
  for file in ${sources[$unit]}; do
    git show "$release:rtl/$file" > "$dir/release/$file" || stop "no rtl/$file at $release"
    cp "$dir/release/$file" "$dir/gold/$file"
    cp "rtl/$file" "$dir/gate/$file"
  done
  local gate=rtl/$unit.v
  if [ "$kind" = bad ]; then
    gate=$dir/gate/$unit.bad.v
    python3 "$here/bad_copy.py" "$unit" "rtl/$unit.v" "$gate" || stop "bad copy of $unit"
    cp "$gate" "$dir/gate/$unit.v"
  fi
  if [[ " $gated " == *" $unit "* ]]; then
    python3 "$here/gates_to_enables.py" "$dir/release/$unit.v" "$dir/gold/$unit.v" || stop "clock gates of $unit at $release"
    python3 "$here/gates_to_enables.py" "$gate" "$dir/gate/$unit.v" || stop "clock gates of $unit"
  fi
  cp "$here/cells.v" "$here/$unit.eqy" "$dir/"
}

# pass, fail (eqy ran to the end and left a partition unproved), timeout or error
run_eqy() {
  local unit=$1 dir=$2
  (cd "$dir" && timeout 1800 eqy -j 4 -f "$unit.eqy" > eqy.log 2>&1)
  local status=$?
  tail -3 "$dir/eqy.log"
  if [ $status -eq 124 ]; then
    verdict=timeout
  elif grep -q "encountered an error" "$dir/eqy.log"; then
    verdict=error
  elif [ $status -eq 0 ] && grep -q "DONE (PASS, rc=0)" "$dir/eqy.log"; then
    verdict=pass
  elif [ $status -eq 2 ] && grep -q "DONE (FAIL, rc=2)" "$dir/eqy.log"; then
    verdict=fail
  else
    verdict="error, eqy exit $status"
  fi
}

# eqy leaves the drain's base limits unknown, for the sby proof below
limits="drain_unit.base_lower drain_unit.base_upper"

for unit in drain_unit chunk_manager partial_chunk_array; do
  dir=$build/$unit
  prepare "$unit" "$dir" good
  run_eqy "$unit" "$dir"
  left=$(unproved "$dir")
  if [ "$unit" = drain_unit ] && [ "$verdict" = fail ] && [ "$left" = "$limits" ] \
     && [ "$(grep -c "for partition 'drain_unit.base_[a-z]*' via dummy strategy 'limits'" "$dir/eqy.log")" -eq 2 ]; then
    echo "$unit: PASS, base limits left to drain_limits"
  elif [ "$unit" != drain_unit ] && [ "$verdict" = pass ]; then
    echo "$unit: PASS"
  else
    echo "$unit: not proved ($verdict; unproved: ${left:-none})"
    misses="$misses $unit"
  fi
done

# the drain's held base limits against release 1.1's shift, by k-induction
prove_limits() {
  local dir=$1 drain=$2
  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$drain" "$dir/drain_unit.v"
  cp rtl/bucket_select.v "$here/drain_limits.sby" "$here/drain_limits_check.sv" "$dir/"
  (cd "$dir" && timeout 1800 sby -f drain_limits.sby > sby.log 2>&1)
  local status=$?
  tail -3 "$dir/sby.log"
  if [ $status -eq 124 ]; then
    verdict=timeout
  elif [ $status -eq 0 ] && grep -q "DONE (PASS, rc=0)" "$dir/sby.log"; then
    verdict=pass
  elif [ $status -eq 2 ] && grep -q "DONE (FAIL, rc=2)" "$dir/sby.log" \
       && grep -q "Assert failed in drain_limits_check" "$dir/sby.log"; then
    verdict=fail
  else
    verdict="undecided or error, sby exit $status"
  fi
}

prove_limits "$build/drain_limits" rtl/drain_unit.v
if [ "$verdict" = pass ]; then
  echo "drain_limits: PASS"
else
  echo "drain_limits: not proved ($verdict)"
  misses="$misses drain_limits"
fi

# each bad copy must reach its proof and fail it with a counterexample
for unit in drain_unit chunk_manager partial_chunk_array; do
  dir=$build/${unit}_bad
  prepare "$unit" "$dir" bad
  run_eqy "$unit" "$dir"
  [ "$verdict" = pass ] && stop "the proof passed the bad copy of $unit"
  [ "$verdict" = fail ] || stop "the bad copy of $unit did not reach its proof ($verdict)"
  found=$(differing "$dir")
  [ -n "$found" ] || stop "the proof of the bad copy of $unit found no counterexample"
  echo "${unit}_bad: fails as it should, with counterexamples for $(wc -w <<< "$found") of its partitions: $(cut -d' ' -f1-3 <<< "$found")"
done

python3 "$here/bad_copy.py" drain_limits rtl/drain_unit.v "$build/drain_limits_bad.v" || stop "bad copy for drain_limits"
prove_limits "$build/drain_limits_bad" "$build/drain_limits_bad.v"
[ "$verdict" = pass ] && stop "drain_limits passed the bad copy of the drain"
[ "$verdict" = fail ] || stop "drain_limits did not decide the bad copy of the drain ($verdict)"
echo "drain_limits_bad: fails as it should"

[ -z "$misses" ] || stop "not proved equal to release $release:$misses"
echo "EQUIV PASS"
