#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=${RCI_FAULT_OUT:-build/signoff/own/faults}
rm -rf "$out"
mkdir -p "$out"
faults=0
missed=0

# A check is run on a bad input and must fail with its own FAIL line and
# the words that name the fault. A crash or a time-out is a miss.
expect() {
  local label=$1 check=$2 words=$3
  shift 3
  local start=$SECONDS
  timeout 5m "$@" > "$out/$label.log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E "^$check: (PASS|FAIL)" "$out/$label.log" | tail -n 1)
  faults=$((faults + 1))
  if [ $status -ne 0 ] && [ $status -ne 124 ] && [[ $verdict == "$check: FAIL"* ]] &&
      grep -q -F -- "$words" "$out/$label.log"; then
    echo "caught  $label ($((SECONDS - start)) s): $verdict"
  else
    echo "MISSED  $label ($((SECONDS - start)) s): exit $status, ${verdict:-no verdict line}, expected '$words' in $out/$label.log"
    missed=$((missed + 1))
  fi
}

# flat timing: a SPEF whose net has no *END
expect flat_timing flat_timing "has no *END" \
  env RCI_FLAT_OUT="$out/flat_timing" \
  RCI_TOP_SPEF=tests/faults/flat_spef_open_net.spef RCI_BANK_SPEF=tests/faults/flat_spef_open_net.spef \
  bash scripts/flat_timing.sh

# four-state: host_cmd_ready without its reset, in a copy of the RTL
mkdir -p "$out/four_state_rtl"
cp -r rtl "$out/four_state_rtl/"
if ! patch -s -p1 -d "$out/four_state_rtl" < tests/faults/four_state_unreset.patch > "$out/patch.log" 2>&1; then
  echo "MISSED  four_state: the patch does not apply, see $out/patch.log"
  missed=$((missed + 1))
fi
expect four_state four_state "host_cmd_ready is x" \
  env RCI_FOUR_STATE_OUT="$out/four_state" RCI_RTL_ROOT="$out/four_state_rtl" bash scripts/four_state.sh

# scan shift: a flip-flop with its scan enable tied low
expect scan_shift scan_shift "chain 1, cycle" \
  env RCI_SCAN_OUT="$out/scan_shift" bash scripts/scan_shift.sh rci_bank tests/faults/scan_shift_enable.v

# TopMetal2 spacing: one TM2.bR violation among four clean cases
${PYTHON_EXE:-python3} tests/faults/tm2_spacing_gds.py "$out/tm2_cases.gds"
expect tm2_spacing tm2_spacing "FAIL 1 violations" \
  ${PYTHON_EXE:-python3} scripts/tm2_spacing.py "$out/tm2_cases.gds"

# stricter antenna deck: a long Metal1 wire on a small gate, beside a net at 208 that may stand
${PYTHON_EXE:-python3} tests/faults/antenna_strict/antenna_gds.py "$out/antenna_cases.gds"
expect antenna_strict antenna_strict "1 nets over a cumulative ratio of 220" \
  env RCI_THREADS=2 bash scripts/antenna_strict.sh "$out/antenna_cases.gds" antenna_cases "$out/antenna_strict"

# clock slew: a 20 ps clock-path limit on an unbuffered leaf net
expect clock_slew clock_slew "over the limit" \
  env RCI_CONSTRAINTS=tests/faults/clock_slew RCI_LEVELS=clock_slew_case \
  RCI_NETLIST=tests/faults/clock_slew/clock_slew_case.v RCI_SPEF= \
  sta -no_init -exit scripts/clock_slew.tcl

# clock report: a bank placement whose clock pin is tied low
expect clock_report clock_report "no clock reaches 7 register clock pins in u_bank3" \
  env RCI_CLOCK_OUT="$out/clock_report" RCI_CONSTRAINTS=tests/faults/clock_report \
  RCI_BANK_NETLIST=tests/faults/clock_report/bank.v RCI_TOP_NETLIST=tests/faults/clock_report/top.v \
  RCI_BANK_LIB=tests/faults/clock_report/bank.lib RCI_BANK_SPEF= RCI_TOP_SPEF= \
  bash scripts/clock_report.sh

# port slack: an extraction that is not there
expect port_slack port_slack "cannot read tests/faults/port_slack/slow_1p08V_125C.spef" \
  env RCI_NETLIST=tests/faults/port_slack/rci_top.v RCI_SPEF=tests/faults/port_slack/CORNER.spef \
  sta -no_init -exit scripts/port_slack.tcl

# static IR drop: the bank over its share, and the sum over 3% on VDD
expect ir_total ir_total "VDD bank 1.620% + top 1.450% = 3.070%, limit 3.0%, over" \
  python3 scripts/ir_total.py tests/faults/ir_total/rci_bank.report.json tests/faults/ir_total/rci_top.report.json

# floorplan targets: a stretched top with a wide plain channel, and a nearly empty bank
for level in rci_top rci_bank; do
  RCI_FAULT_LEVEL=$level RCI_FAULT_OUT="$out" openroad -no_init -exit tests/faults/floorplan_targets.tcl \
    > "$out/floorplan_$level.build.log" 2>&1
done
expect floorplan_targets_top floorplan_targets "aspect ratio 1.250, plain channel of 60.00 um" \
  env RCI_ODB="$out/rci_top.odb" openroad -no_init -exit scripts/floorplan_targets.tcl
expect floorplan_targets_bank floorplan_targets "utilization 0.0%" \
  env RCI_ODB="$out/rci_bank.odb" openroad -no_init -exit scripts/floorplan_targets.tcl

# latency: bank 2 over 10 cycles, bank 3 missing and a line that does not parse
expect latency latency "bank2=11 bank3=missing" \
  bash scripts/latency.sh tests/faults/latency.log

# budgets: scan_en late at one of four small banks, against a tightened copy of the bank budgets
for corner in slow fast; do
  RCI_CORNER=$corner RCI_VIEWS="$out/budgets_views" sta -no_init -exit tests/faults/budgets/views.tcl \
    > "$out/budgets_views_$corner.log" 2>&1
done
expect budgets budgets "slow func u_bank2 scan_en: latest arrival 5.033 ns at scan_en against the budget of 4.600 ns" \
  env RCI_BUDGET_OUT="$out/budgets" RCI_BUDGET_TOML=tests/faults/budgets/budgets_bank.toml \
  RCI_CONSTRAINTS=tests/faults/budgets RCI_TOP_LEVEL=budgets_top RCI_BANK_LEVEL=budgets_bank \
  RCI_TOP_NETLIST=tests/faults/budgets/budgets_top.v RCI_BANK_NETLIST=tests/faults/budgets/budgets_bank.v \
  RCI_BANK_VIEWS="$out/budgets_views/budgets_bank_CORNER.lib" RCI_TOP_SPEF= RCI_BANK_SPEF= RCI_MODES=func \
  bash scripts/check_budgets.sh

if [ $missed -ne 0 ]; then
  echo "check_faults: FAIL $missed of $faults bad inputs not caught, logs in $out"
  exit 1
fi
echo "check_faults: PASS every one of $faults bad inputs caught, logs in $out"
