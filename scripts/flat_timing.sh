#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=${RCI_FLAT_OUT:-build/signoff/own/flat_timing}
parasitics=${RCI_PARASITICS:-extracted}
threads=${RCI_THREADS:-2}
mkdir -p "$out"

for tool in sta openroad python3; do
  if ! command -v $tool > /dev/null; then
    echo "flat_timing: FAIL $tool is not installed"
    exit 1
  fi
done

# netlists and parasitics from the sign-off runs of both levels, or
# estimated from the placed or globally routed databases before routing
declare -A extraction=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C)
if [ "$parasitics" = extracted ]; then
  bank_netlist=${RCI_BANK_NETLIST:-build/signoff/rci_bank/layout/final.v}
  top_netlist=${RCI_TOP_NETLIST:-build/signoff/rci_top/layout/final.v}
  bank_spef=${RCI_BANK_SPEF:-build/signoff/rci_bank/parasitics/CORNER.spef}
  top_spef=${RCI_TOP_SPEF:-build/signoff/rci_top/parasitics/CORNER.spef}
else
  case $parasitics in
    global_routing) stage=5_1_grt ;;
    *) parasitics=placement stage=3_place ;;
  esac
  bank_odb=${RCI_BANK_ODB:-build/rci_bank/$stage.odb}
  top_odb=${RCI_TOP_ODB:-build/rci_top/$stage.odb}
  for level in rci_bank rci_top; do
    odb=$bank_odb
    [ $level = rci_top ] && odb=$top_odb
    echo "flat_timing: $level estimated from $odb after $parasitics"
    if ! RCI_ODB=$odb RCI_OUT=$out/$level RCI_ESTIMATE=$parasitics \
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
fi
echo "flat_timing: netlists $bank_netlist and $top_netlist"

failed=0
sessions=0
for corner in slow fast; do
  spef=$out/flat_$corner.spef
  corner_top=${top_spef/CORNER/${extraction[$corner]}}
  corner_bank=${bank_spef/CORNER/${extraction[$corner]}}
  echo "flat_timing: $corner parasitics $corner_top and $corner_bank"
  if ! python3 scripts/flat_spef.py "$spef" "$corner_top" "$corner_bank" u_bank0 u_bank1 u_bank2 u_bank3; then
    failed=$((failed + 2))
    sessions=$((sessions + 2))
    continue
  fi

  for mode in func shift; do
    sessions=$((sessions + 1))
    log=$out/$corner.$mode.log
    RCI_CORNER=$corner RCI_MODE=$mode RCI_PARASITICS=$parasitics \
      RCI_BANK_NETLIST=$bank_netlist RCI_TOP_NETLIST=$top_netlist RCI_SPEF=$spef \
      RCI_SDC=constraints/rci_top.$mode.sdc RCI_REPORT=$out/$corner.$mode.rpt \
      timeout 3h sta -no_init -threads "$threads" -exit scripts/flat_timing.tcl > "$log" 2>&1
    status=$?
    grep '^flat_timing' "$log"
    if ! grep -q '^flat_timing: \(PASS\|FAIL\)' "$log"; then
      echo "flat_timing: $corner $mode stopped with status $status: $(grep -m 1 -i '^error' "$log")"
    fi
    if [ $status -ne 0 ] || ! grep -q '^flat_timing: PASS' "$log"; then
      failed=$((failed + 1))
    fi
  done
  rm -f "$spef"
done

# worst figures over every session
summary=$(cat "$out"/{slow,fast}.{func,shift}.log 2>/dev/null | awk '
  / all setup WNS / {
    setup = $7 + 0; tns = $10 + 0; hold = $14 + 0; ths = $17 + 0
    if (!seen || setup < worst_setup) { worst_setup = setup; setup_at = $2 " " $3 }
    if (!seen || hold < worst_hold) { worst_hold = hold; hold_at = $2 " " $3 }
    if (tns < worst_tns) worst_tns = tns
    if (ths < worst_ths) worst_ths = ths
    seen = 1
  }
  END {
    if (seen) printf "setup WNS %+.3f ns (%s), TNS %.3f ns, hold WNS %+.3f ns (%s), THS %.3f ns", worst_setup, setup_at, worst_tns, worst_hold, hold_at, worst_ths
  }')
if [ $failed -ne 0 ]; then
  echo "flat_timing: FAIL in $failed of $sessions corner and mode sessions, ${summary:-no figures}, parasitics $parasitics, logs in $out"
  exit 1
fi
echo "flat_timing: PASS $summary at slow and fast, func and shift, four bank placements"
