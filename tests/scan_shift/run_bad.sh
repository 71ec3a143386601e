#!/bin/bash
# the scan shift check must fail on a netlist with one flop cut out of chain 3,
# and on a scan file with two neighbours of chain 5 in the wrong order
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-build/delta_scheduler/final.v}
chains=${2:-views/delta_scheduler_scan.txt}
out=build/scan_shift/bad
case_dir=tests/cases/scan_shift_bad

rm -rf $out
mkdir -p $out
if ! python3 tests/scan_shift/break_chain.py $netlist $chains $out/broken.v 3; then
  echo "scan-shift-bad: no broken netlist made"
  exit 1
fi
if ! python3 $case_dir/swap_order.py $chains $out/swapped.txt 5; then
  echo "scan-shift-bad: no scan file in the wrong order made"
  exit 1
fi

status=0
for case in broken_chain swapped_order; do
  if [ $case = broken_chain ]; then
    inputs="$out/broken.v $chains"
  else
    inputs="$netlist $out/swapped.txt"
  fi
  if tests/scan_shift/run.sh $inputs $out/$case > $out/$case.log 2>&1; then
    cat $out/$case.log
    echo "scan-shift-bad: $case passed"
    status=1
    continue
  fi
  grep -E '^(chain [0-9]+ length|FAIL|SCAN SHIFT)' $out/$case.log | head -30
  grep -E '^FAIL (structure|shift) chain [0-9]+' $out/$case.log | awk '{sub(":", "", $4); print $2, $4}' | sort -u > $out/$case.items
  others=$(grep '^FAIL' $out/$case.log | grep -cv '^FAIL \(structure\|shift\) chain')
  if ! tail -1 $out/$case.log | grep -q '^SCAN SHIFT FAIL$'; then
    echo "scan-shift-bad: $case did not end with SCAN SHIFT FAIL"
    status=1
  elif [ "$others" -eq 0 ] && sort $case_dir/$case.expected | diff - $out/$case.items; then
    echo "scan-shift-bad: $case failed as expected"
  else
    echo "scan-shift-bad: $case failed on other items than expected"
    status=1
  fi
done
exit $status
