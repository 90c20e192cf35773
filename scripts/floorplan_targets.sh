#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

databases=${*:-build/rci_bank/6_final.odb build/rci_top/6_final.odb}
failed=0
verdicts=""
for odb in $databases; do
  output=$(RCI_ODB=$odb openroad -no_init -exit scripts/floorplan_targets.tcl 2>&1)
  status=$?
  echo "$output" | grep '^floorplan_targets: '
  verdict=$(echo "$output" | grep -o '^floorplan_targets: \(PASS\|FAIL\).*' | tail -n 1 | cut -d' ' -f2-)
  if [ $status -ne 0 ] || [ "${verdict%% *}" != PASS ]; then
    failed=1
    [ -n "$verdict" ] || echo "$output" | tail -n 3
  fi
  verdicts="$verdicts, ${verdict:-FAIL $odb: no verdict, exit $status}"
done

verdicts=$(echo "${verdicts#, }" | sed 's/\(PASS\|FAIL\) //g')
if [ $failed -ne 0 ]; then
  echo "floorplan_targets: FAIL $verdicts"
  exit 1
fi
echo "floorplan_targets: PASS $verdicts"
