#!/bin/bash
# the rate monitor of the extra bench must fail a copy of the committed project
# whose drain has no chunk of prefetch: its runs +test=workload (the sustained
# workload) and +test=throughput (the small-base workload) must each end with
# the monitor's BENCH FAIL on the sustained rate, and no other failure
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/sustained_rate_bad}
rm -rf $out
mkdir -p $out/copy
git archive HEAD | tar -x -C $out/copy
if ! (cd $out/copy && patch -s -p1 < tests/faults/drain_no_prefetch.patch); then
  echo "SUSTAINED RATE BAD FAIL: the fault patch does not apply"
  exit 1
fi

cd $out/copy
files=$(jq -r '(.files + .bench.files)[]' design.json | tr '\n' ' ')
if [ -z "$files" ]; then
  echo "SUSTAINED RATE BAD FAIL: no files listed in design.json"
  exit 1
fi
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
    --cc --main --exe --build -j 4 --Mdir obj --prefix Vbench --top-module delta_scheduler_rate_tb -o bench \
    -Itb -Itb/models -Imodel -Irtl $files tests/rate_monitor/delta_scheduler_rate_tb.sv tb/probes/clock_gate_cell.sv \
    > build.log 2>&1; then
  tail -20 build.log
  echo "SUSTAINED RATE BAD FAIL: the bench does not build"
  exit 1
fi

failed=0
for test in workload throughput; do
  timeout 300 obj/bench +test=$test +period_ns=1.176 > $test.log 2>&1
  reason=$(grep -m1 '^BENCH FAIL' $test.log)
  if [ -z "$reason" ]; then
    echo "test=$test passed the design without prefetch"
    failed=1
  elif ! echo "$reason" | grep -q '^BENCH FAIL rate monitor, window .* below the sustained rate'; then
    echo "test=$test failed for another reason: $reason"
    failed=1
  else
    echo "test=$test: $reason"
  fi
done

if [ $failed -ne 0 ]; then
  echo "SUSTAINED RATE BAD FAIL"
  exit 1
fi
echo "SUSTAINED RATE BAD PASS: the rate monitor fails both workloads of the design without prefetch"
