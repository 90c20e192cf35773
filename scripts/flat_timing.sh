#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=${RCI_FLAT_OUT:-build/flat_timing}
parasitics=${RCI_PARASITICS:-extracted}
threads=${RCI_THREADS:-2}
mkdir -p "$out"

for tool in sta openroad python3; do
  if ! command -v $tool > /dev/null; then
    echo "flat_timing: FAIL $tool is not installed"
    exit 1
  fi
done

# netlists and parasitics, from the sign-off runs of both levels, or
# estimated from the placed databases before routing
if [ "$parasitics" = extracted ]; then
  bank_netlist=${RCI_BANK_NETLIST:-build/signoff/rci_bank/layout/final.v}
  top_netlist=${RCI_TOP_NETLIST:-build/signoff/rci_top/layout/final.v}
  bank_spef=${RCI_BANK_SPEF:-build/signoff/rci_bank/parasitics/CORNER.spef}
  top_spef=${RCI_TOP_SPEF:-build/signoff/rci_top/parasitics/CORNER.spef}
else
  parasitics=estimated
  for level in rci_bank rci_top; do
    if ! RCI_ODB=build/$level/3_place.odb RCI_OUT=$out/$level \
        openroad -no_init -threads "$threads" -exit scripts/flat_parasitics.tcl > "$out/$level.estimate.log" 2>&1 ||
        [ ! -s "$out/$level.spef" ]; then
      echo "flat_timing: FAIL no estimate for $level, see $out/$level.estimate.log"
      exit 1
    fi
  done
  bank_netlist=$out/rci_bank.v
  top_netlist=$out/rci_top.v
  bank_spef=$out/rci_bank.spef
  top_spef=$out/rci_top.spef
  echo "flat_timing: parasitics estimated from build/rci_bank/3_place.odb and build/rci_top/3_place.odb, ideal clocks"
fi

failed=0
for corner in slow fast; do
  spef=$out/flat_$corner.spef
  if ! python3 scripts/flat_spef.py "$spef" "${top_spef/CORNER/$corner}" "${bank_spef/CORNER/$corner}" \
      u_bank0 u_bank1 u_bank2 u_bank3; then
    failed=$((failed + 2))
    continue
  fi

  for mode in func shift; do
    log=$out/$corner.$mode.log
    RCI_CORNER=$corner RCI_MODE=$mode RCI_PARASITICS=$parasitics \
      RCI_BANK_NETLIST=$bank_netlist RCI_TOP_NETLIST=$top_netlist RCI_SPEF=$spef \
      RCI_SDC=constraints/rci_top.$mode.sdc RCI_REPORT=$out/$corner.$mode.rpt \
      sta -no_init -threads "$threads" -exit scripts/flat_timing.tcl > "$log" 2>&1
    status=$?
    grep '^flat_timing' "$log"
    if ! grep -q '^flat_timing: \(PASS\|FAIL\)' "$log"; then
      echo "flat_timing: FAIL $corner $mode: the session stopped: $(grep -m 1 '^Error' "$log")"
    fi
    if [ $status -ne 0 ] || ! grep -q '^flat_timing: PASS' "$log"; then
      failed=$((failed + 1))
    fi
  done
  rm -f "$spef"
done

if [ $failed -ne 0 ]; then
  echo "flat_timing: FAIL in $failed of 4 corner and mode sessions, logs in $out"
  exit 1
fi
echo "flat_timing: PASS at slow and fast, modes func and shift"
