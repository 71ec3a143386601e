#!/bin/bash
# measurement build: the bench with the throughput probe bound into the slice,
# run once for the load sweep with the base refill and small-base workloads
# and once for the sustained workload; logs go to build/probes
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/probes
mkdir -p $out
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  --cc --main --exe --build -j 4 --Mdir $out/obj --prefix Vbench --top-module delta_scheduler_tb -o bench \
  -Itb -Itb/models -Imodel -Irtl $files tb/probes/clock_gate_cell.sv tb/probes/throughput_probe.sv > $out/build.log 2>&1 \
  || { tail -20 $out/build.log; exit 1; }

# every window must close with a probe report
for test in throughput workload; do
  $out/obj/bench +test=$test +period_ns=1.176 > $out/$test.log
  grep -E '^(window|probe|offered|base refill|small base|FIGURE)' $out/$test.log
  grep -q '^BENCH PASS' $out/$test.log
  windows=$(grep -c '^window ' $out/$test.log)
  reports=$(grep -c '^probe .*: [0-9]* commits' $out/$test.log)
  if [ "$windows" -ne "$reports" ]; then
    echo "probe: $windows windows but $reports probe reports in $test.log"
    exit 1
  fi
done
