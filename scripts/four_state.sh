#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=${RCI_FOUR_STATE_OUT:-build/signoff/own/four_state}
rtl_root=${RCI_RTL_ROOT:-.}
mkdir -p "$out"

for tool in iverilog vvp python3; do
  if ! command -v $tool > /dev/null; then
    echo "four_state: FAIL $tool is not installed"
    exit 1
  fi
done

# the RTL as design.json lists it, from this checkout or from a patched copy
files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open("design.json"))["files"]))' "$rtl_root")
if [ -z "$files" ]; then
  echo "four_state: FAIL no RTL files in design.json"
  exit 1
fi
echo "four_state: rci_top from the RTL files of design.json in $rtl_root"

# the kit's SRAM models, and its clock gate cell with the one primitive it
# needs, taken at run time because Icarus cannot compile the whole library
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
{
  echo '`timescale 1ns / 10ps'
  awk '/^`ifdef _udp_def_ihp_latch_$/,/^`endif/' "$cells/sg13g2_udp.v"
  awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$cells/sg13g2_stdcell.v"
} > "$out/sg13g2_slgcp_1.v"
if ! grep -q '^primitive ihp_latch ' "$out/sg13g2_slgcp_1.v" || ! grep -q '^module sg13g2_slgcp_1 ' "$out/sg13g2_slgcp_1.v"; then
  echo "four_state: FAIL cannot take sg13g2_slgcp_1 from the kit's models"
  exit 1
fi

if ! iverilog -g2012 -DFUNCTIONAL -o "$out/four_state.vvp" -s four_state_tb \
    tests/four_state_tb.v $files \
    "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$out/sg13g2_slgcp_1.v" > "$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  echo "four_state: FAIL the RTL does not compile, see $out/compile.log"
  exit 1
fi

vvp -n "$out/four_state.vvp" > "$out/run.log" 2>&1
grep '^four_state' "$out/run.log"
if ! grep -q '^four_state: PASS' "$out/run.log"; then
  grep -q '^four_state: FAIL' "$out/run.log" || echo "four_state: FAIL the simulation ended without a verdict, see $out/run.log"
  exit 1
fi
