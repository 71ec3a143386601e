#!/bin/bash
# measurement build: one update far beyond the window, timed to its issue at N = 32 and N = 40
# (tb/probes/replacement_step.sv); logs go to build/probes
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/probes
mkdir -p $out
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"][:2]))')
for count in 32 40; do
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
    --binary -j 4 --Mdir $out/step_$count --top-module replacement_step_probe -GBUCKET_COUNT=$count -o probe \
    -Irtl $files tb/probes/clock_gate_cell.sv tb/probes/replacement_step.sv > $out/step_$count.build.log 2>&1 \
    || { tail -20 $out/step_$count.build.log; exit 1; }
  $out/step_$count/probe | tee $out/step_$count.log | grep '^replacement step'
done
