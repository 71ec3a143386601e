#!/bin/bash
# four-state reset check of the RTL in icarus
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/reset_xcheck
mkdir -p $out

# icarus needs a model of the kit's clock gate; the kit ships the RVT one only,
# so the LVT and SLVT names are made from it at run time
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
test -f $kit
{
  sed -n '/^`ifdef _udp_def_altos_latch_/,/^`endif/p' $kit
  for flavour in L SL R; do
    sed -n '/^module ICGx[0-9a-zA-Z]*_ASAP7_75t_R /,/^endmodule/p' $kit | sed "s/_ASAP7_75t_R /_ASAP7_75t_${flavour} /"
  done
} > $out/kit_clock_gates.v

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
iverilog -g2012 -DNO_MACRO_ACTIVITY -o $out/sim -s reset_xcheck_tb \
  tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v $out/kit_clock_gates.v \
  $rtl tests/reset_xcheck/reset_xcheck_tb.v 2>&1 | tee $out/compile.log
vvp -n $out/sim | tee $out/sim.log
grep -q '^RESET XCHECK PASS' $out/sim.log
