#!/bin/bash
# scan shift check of a netlist in icarus
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-}
if [ -z "$netlist" ]; then
  netlist=build/delta_scheduler/final.v
  if [ ! -f $netlist ]; then
    netlist=build/delta_scheduler/stitch.v
  fi
fi
chains=${2:-views/delta_scheduler_scan.txt}
out=${3:-build/scan_shift/run}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit=$flow_home/platforms/asap7/verilog/stdcell
here=tests/scan_shift

verdict() {
  echo "SCAN SHIFT $1"
  [ "$1" = PASS ]
}

echo "scan_shift: netlist $netlist, chains $chains"
missing=0
for input in $netlist $chains tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v \
    $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $kit/asap7sc7p5t_AO_RVT_TT_201020.v \
    $kit/asap7sc7p5t_OA_RVT_TT_201020.v $kit/empty.v; do
  if [ ! -f $input ]; then
    echo "FAIL input: $input is missing"
    missing=1
  fi
done
for tool in iverilog vvp python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL input: $tool is not on PATH"
    missing=1
  fi
done
if [ $missing -ne 0 ]; then
  verdict FAIL
  exit 1
fi

rm -rf $out
mkdir -p $out/cells

# the kit models are RVT only, so the L and SL names are made from them at run time.
# clock buffers have no delay here, so a flop behind fewer of them would change
# before its neighbour samples; a 20 ps output delay on every flop and latch, far
# below the 5 ns half period, keeps every edge of a time step on the old values
output_delay=0.02
for file in SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020; do
  for flavour in L SL R; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #(`sequential_output_delay) (\2, \3);/' \
        $kit/asap7sc7p5t_$file.v > $out/cells/${file}_$flavour.v
  done
done
for flavour in L SL R; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" $kit/empty.v > $out/cells/empty_$flavour.v
done
delayed=$(grep -c 'buf #(`sequential_output_delay)' $out/cells/SEQ_RVT_TT_220101_L.v)
if [ "$delayed" -ne 23 ]; then
  echo "FAIL cells: $delayed flop and latch outputs delayed in the model copy, expected 23"
  verdict FAIL
  exit 1
fi
cells=$(ls $out/cells/*.v)
models="$cells tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v"

# cell behaviour
status=0
if ! iverilog -g2012 -DNO_MACRO_ACTIVITY -Dsequential_output_delay=$output_delay -o $out/cell_check -s cell_check_tb \
    $here/cell_check_tb.v $cells > $out/cell_check_compile.log 2>&1; then
  grep -v 'sorry: ifnone' $out/cell_check_compile.log
  echo "FAIL cells: the cell check does not compile"
  status=1
elif ! vvp -n $out/cell_check > $out/cell_check.log 2>&1 || ! grep -q '^cells PASS' $out/cell_check.log; then
  cat $out/cell_check.log
  echo "FAIL cells: the scan cell models do not behave"
  status=1
else
  grep '^cells' $out/cell_check.log
fi

# chain structure
python3 -B $here/check_chains.py $netlist $chains $models --lengths $out/lengths.hex | tee $out/structure.log
if [ ${PIPESTATUS[0]} -ne 0 ]; then
  status=1
fi
if [ ! -s $out/lengths.hex ]; then
  echo "FAIL structure: no chain lengths"
  verdict FAIL
  exit 1
fi

# shift
start=$SECONDS
if ! iverilog -g2012 -DNO_MACRO_ACTIVITY -Dsequential_output_delay=$output_delay -o $out/sim -s scan_shift_tb \
    $here/scan_shift_tb.v $models $netlist > $out/compile.log 2>&1; then
  grep -v 'sorry: ifnone' $out/compile.log | head -40
  echo "FAIL shift: the netlist does not compile"
  verdict FAIL
  exit 1
fi
grep -v 'sorry: ifnone' $out/compile.log | head -20
timeout 1800 vvp -n $out/sim +lengths=$out/lengths.hex > $out/sim.log 2>&1
simulation=$?
grep -E '^(shift|chain|FAIL)' $out/sim.log
echo "shift: $((SECONDS - start)) s"
if [ $simulation -ne 0 ] || ! grep -q '^shift PASS' $out/sim.log; then
  if [ $simulation -eq 124 ]; then
    echo "FAIL shift: the simulation timed out"
  elif ! grep -q '^shift \(PASS\|FAIL\)' $out/sim.log; then
    tail -20 $out/sim.log
    echo "FAIL shift: the simulation did not finish (exit $simulation)"
  fi
  status=1
fi

if [ $status -ne 0 ]; then
  verdict FAIL
  exit 1
fi
verdict PASS
