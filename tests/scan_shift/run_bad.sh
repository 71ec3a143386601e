#!/bin/bash
# the scan shift check must fail on a copy of the netlist with one flop cut out of chain 3
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-}
if [ -z "$netlist" ]; then
  netlist=build/delta_scheduler/final.v
  if [ ! -f $netlist ]; then
    netlist=build/delta_scheduler/stitch.v
  fi
fi
chains=${2:-build/delta_scheduler/scan_chains.txt}
out=build/scan_shift/bad
case_dir=tests/cases/scan_shift_bad

rm -rf $out
mkdir -p $out
if ! python3 tests/scan_shift/break_chain.py $netlist $chains $out/broken.v 3; then
  echo "scan-shift-bad: no broken netlist made"
  exit 1
fi

if tests/scan_shift/run.sh $out/broken.v $chains $out/run > $out/run.log 2>&1; then
  cat $out/run.log
  echo "scan-shift-bad: the check passed a netlist with a broken chain"
  exit 1
fi
grep -E '^(chain [0-9]+ length|FAIL|SCAN SHIFT)' $out/run.log
grep -E '^FAIL (structure|shift) chain [0-9]+' $out/run.log | awk '{sub(":", "", $4); print $2, $4}' | sort -u > $out/items
if ! tail -1 $out/run.log | grep -q '^SCAN SHIFT FAIL$'; then
  echo "scan-shift-bad: the check did not end with SCAN SHIFT FAIL"
  exit 1
fi
others=$(grep '^FAIL' $out/run.log | grep -cv '^FAIL \(structure\|shift\) chain')
if [ "$others" -eq 0 ] && sort $case_dir/expected_failures.txt | diff - $out/items; then
  echo "scan-shift-bad: failed as expected"
else
  echo "scan-shift-bad: failed items differ from the expected ones"
  exit 1
fi
