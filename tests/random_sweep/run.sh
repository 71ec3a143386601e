#!/bin/bash
# random traffic over many seeds: builds the bench with Verilator and runs
# +test=random for seeds 1 to SEEDS in LANES parallel lanes; every seed must
# end with BENCH PASS
set -uo pipefail
cd "$(dirname "$0")/../.."

seeds=${1:-1000}
lanes=${2:-8}
out=${3:-build/random_sweep}

rm -rf $out
mkdir -p $out/logs
files=$(jq -r '(.files + .bench.files)[]' design.json | tr '\n' ' ')
if [ -z "$files" ]; then
  echo "RANDOM SWEEP FAIL: no files listed in design.json"
  exit 1
fi
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
    --cc --main --exe --build -j 4 --Mdir $out/obj --prefix Vbench --top-module delta_scheduler_tb -o bench \
    -Itb -Itb/models -Imodel -Irtl $files tb/probes/clock_gate_cell.sv > $out/build.log 2>&1; then
  tail -20 $out/build.log
  echo "RANDOM SWEEP FAIL: the bench does not build"
  exit 1
fi

# lane k runs seeds k+1, k+1+LANES, ...
for ((lane = 0; lane < lanes; lane++)); do
  (
    for ((seed = lane + 1; seed <= seeds; seed += lanes)); do
      timeout 600 $out/obj/bench +verilator+seed+1 +test=random +seed=$seed +period_ns=1.176 > $out/logs/$seed.log 2>&1
    done
  ) &
done
wait

failed=0
for ((seed = 1; seed <= seeds; seed++)); do
  log=$out/logs/$seed.log
  if ! grep -q '^BENCH PASS' $log; then
    failed=$((failed + 1))
    reason=$(grep -m1 '^BENCH FAIL' $log | cut -c1-200)
    echo "FAIL seed $seed: ${reason:-no BENCH PASS line}"
  fi
done

if [ $failed -ne 0 ]; then
  echo "RANDOM SWEEP FAIL: $failed of $seeds seeds failed"
  exit 1
fi
echo "RANDOM SWEEP PASS: $seeds seeds"
