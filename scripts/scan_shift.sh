#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
case $level in
  rci_bank) defaults="build/rci_bank/6_final.v" ;;
  rci_top) defaults="build/rci_bank/6_final.v build/rci_top/6_final.v" ;;
  "")
    failed=0
    verdicts=""
    for level in rci_bank rci_top; do
      output=$(bash "$0" $level | sed "s/^scan_shift: /scan_shift: $level /")
      status=$?
      echo "$output"
      verdict=$(echo "$output" | grep -o "^scan_shift: $level \(PASS\|FAIL\).*" | tail -n 1 | cut -d' ' -f3-)
      if [ $status -ne 0 ] || [ "${verdict%% *}" != PASS ]; then
        failed=1
      fi
      verdicts="$verdicts, $level ${verdict:-FAIL no verdict}"
    done
    if [ $failed -ne 0 ]; then
      echo "scan_shift: FAIL${verdicts#,}"
      exit 1
    fi
    echo "scan_shift: PASS${verdicts#,}"
    exit 0
    ;;
  *)
    echo "usage: scan_shift.sh [rci_bank|rci_top [netlists, the bank's first]]"
    exit 1
    ;;
esac
shift
netlists=${*:-$defaults}
out=${RCI_SCAN_OUT:-build/signoff/own/scan_shift}/$level
threads=${RCI_THREADS:-2}
mkdir -p "$out"

for tool in yosys verilator python3; do
  if ! command -v $tool > /dev/null; then
    echo "scan_shift: FAIL $tool is not installed"
    exit 1
  fi
done
for netlist in $netlists; do
  if [ ! -f "$netlist" ]; then
    echo "scan_shift: FAIL no netlist $netlist"
    exit 1
  fi
done

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
srams="RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist"
sram_views=""
sram_models=""
for sram in $srams; do
  sram_views="$sram_views read_liberty -lib $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib;"
  sram_models="$sram_models $kit/sg13g2_sram/verilog/$sram.v"
done
sram_models="$sram_models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
sram_models="$sram_models $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# chains traced from each scan input, with their lengths
echo "scan_shift: $level from $netlists"
if ! yosys -q -p "read_liberty -lib $cells; $sram_views read_verilog $netlists;
    hierarchy -check -top $level; write_json $out/netlist.json" > "$out/yosys.log" 2>&1; then
  echo "scan_shift: FAIL cannot read $netlists: $(grep -m 1 'ERROR' "$out/yosys.log")"
  exit 1
fi
if ! python3 scripts/scan_chains.py "$out/netlist.json" $level "$out/scan_chains.vh"; then
  echo "scan_shift: FAIL the chains of $level cannot be traced"
  exit 1
fi

# cell models from the Liberty functions. The clock gates have none there
# and take the model in tests/models.
if ! yosys -q -p "read_liberty -ignore_miss_func $cells; write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1; then
  echo "scan_shift: FAIL no cell models, see $out/cells.log"
  exit 1
fi

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -DFUNCTIONAL \
    --top-module scan_shift_tb -I"$out" -Mdir "$out/obj" -o scan_shift -j "$threads" \
    tests/scan_shift_tb.v "$out/cells.v" tests/models/sg13g2_slgcp_1.v $sram_models $netlists \
    > "$out/verilator.log" 2>&1; then
  grep -m 5 '%Error' "$out/verilator.log"
  echo "scan_shift: FAIL the netlist does not build, see $out/verilator.log"
  exit 1
fi

"$out/obj/scan_shift" > "$out/run.log" 2>&1
grep '^scan_shift' "$out/run.log"
if ! grep -q '^scan_shift: PASS' "$out/run.log"; then
  grep -q '^scan_shift: FAIL' "$out/run.log" || echo "scan_shift: FAIL the simulation ended without a verdict, see $out/run.log"
  exit 1
fi
