#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${1:?usage: tests/hand_mutants/run.sh BUILD_DIR}
mkdir -p "$build"
build=$(cd "$build" && pwd)
here=tests/hand_mutants
jobs=4
unit_timeout=300
units=${UNITS:-$here/units.txt}

# mutant 34 gives the next base the base's own parity, which stalls every advance
known_bad=${KNOWN_BAD:-34}
started=$(date +%s)

stop() {
  echo "HAND MUTANTS FAIL: $*"
  exit 1
}

# mutated copy and unit list
rm -rf "$build/obj" "$build/results" "$build/logs"
python3 $here/mutants.py "$build" || stop "the mutant list does not fit the RTL"
python3 $here/campaign.py units "$build" --units "$units" || stop "the unit list does not fit the bench"

# bench build, under the rate monitor of the extra bench, which adds the
# sustained-rate judgement to the units workload and throughput and leaves the
# other units unchanged
files=$(python3 -c '
import json
design = json.load(open("design.json"))
print(" ".join(["'"$build"'/rtl/" + f.split("/")[-1] for f in design["files"]] + design["bench"]["files"]))
') || stop "design.json does not list the files"
mkdir -p "$build/obj"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  --cc --main --exe --build -j $jobs --Mdir "$build/obj" --prefix Vbench --top-module delta_scheduler_rate_tb -o bench \
  -Itb -Itb/models -Imodel -I"$build/rtl" $files tests/rate_monitor/delta_scheduler_rate_tb.sv tb/probes/clock_gate_cell.sv \
  > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; stop "the bench does not build"; }

# one unit of one mutant
run_unit() {
  local number=$1 name=$2
  shift 2
  local log=$build/logs/$number/$name.log
  local start rc elapsed verdict reason
  start=$(date +%s.%N)
  timeout $unit_timeout "$build/obj/bench" "$@" +mutant=$number +period_ns=1.176 > "$log" 2>&1
  rc=$?
  elapsed=$(echo "$(date +%s.%N) - $start" | bc)
  reason=$(grep -m1 'BENCH FAIL' "$log" | tr '\t' ' ' | cut -c1-160)
  if [ $rc -eq 0 ] && [ -z "$reason" ] && grep -q '^BENCH PASS' "$log"; then
    verdict=pass
  else
    verdict=CAUGHT
  fi
  if [ $rc -eq 124 ]; then
    reason=timeout
  elif [ $rc -eq 126 ] || [ $rc -eq 127 ]; then
    verdict=ERROR
    reason="bench did not start, exit $rc"
  elif [ -z "$reason" ] && [ $verdict = CAUGHT ]; then
    reason="exit $rc without BENCH FAIL or BENCH PASS"
  fi
  printf '%s\t%s\t%.2f\t%s\n' "$name" "$verdict" "$elapsed" "$reason" > "$build/results/$number/$name.txt"
}
export -f run_unit
export build unit_timeout

run_mutants() {
  local number
  for number in "$@"; do
    mkdir -p "$build/results/$number" "$build/logs/$number"
  done
  for number in "$@"; do
    sed "s/^/$number /" "$build/units.txt"
  done | xargs -P $jobs -L 1 bash -c 'run_unit "$@"' _
}

count() {
  cat "$build/results/$1"/*.txt | awk -F'\t' -v verdict=$2 '$2 == verdict' | wc -l
}

# gate on mutant 0 and the known-bad mutant
run_mutants 0 $known_bad
total=$(wc -l < "$build/units.txt")
[ "$(count 0 pass)" -eq "$total" ] || stop "mutant 0 passes $(count 0 pass) of $total units"
[ "$(count $known_bad CAUGHT)" -gt 0 ] || stop "known-bad mutant $known_bad is caught by no unit"
echo "gate: mutant 0 passes all $total units, mutant $known_bad is caught by $(count $known_bad CAUGHT)"

# campaign
numbers=$(awk -F'\t' -v known=$known_bad '$4 == "run" && $1 != known { print $1 }' "$build/mutants.tsv")
run_mutants $numbers
wall=$(( $(date +%s) - started ))
python3 $here/campaign.py summary "$build" --known-bad $known_bad --timeout $unit_timeout --wall $wall \
  || stop "the results do not add up to a summary"
echo "campaign done in $wall s, summary in $here/summary.txt"
