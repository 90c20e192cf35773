#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=${RCI_CLOCK_OUT:-build/signoff/own/clock_report}
threads=${RCI_THREADS:-2}
bank_netlist=${RCI_BANK_NETLIST:-build/signoff/rci_bank/layout/final.v}
top_netlist=${RCI_TOP_NETLIST:-build/signoff/rci_top/layout/final.v}
bank_spef=${RCI_BANK_SPEF-build/signoff/rci_bank/parasitics/CORNER.spef}
top_spef=${RCI_TOP_SPEF-build/signoff/rci_top/parasitics/CORNER.spef}
bank_lib=${RCI_BANK_LIB:-build/rci_bank/abstract/rci_bank_CORNER.lib}
export RCI_CONSTRAINTS=${RCI_CONSTRAINTS:-constraints}
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

for tool in sta python3 flock; do
  if ! command -v $tool > /dev/null; then
    echo "clock_report: FAIL $tool is not installed"
    exit 1
  fi
done

# An empty RCI_BANK_SPEF and RCI_TOP_SPEF time the netlists without
# parasitics, which only the bad input in tests/faults does.
declare -A extraction=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C [typ]=typ_1p20V_25C)
if [ -n "$bank_spef" ] && [ -n "$top_spef" ]; then
  parasitics="sign-off's extraction, $top_spef and $bank_spef, joined for the flat design"
elif [ -z "$bank_spef" ] && [ -z "$top_spef" ]; then
  parasitics="none"
else
  echo "clock_report: FAIL parasitics for one level only"
  exit 1
fi
export RCI_BANK_NETLIST=$bank_netlist RCI_TOP_NETLIST=$top_netlist RCI_PARASITICS=$parasitics

session() {
  local name=$1
  shift
  env RCI_ROWS="$out/$name.rows" "$@" timeout 1h sta -no_init -exit scripts/clock_report.tcl \
    > "$out/$name.log" 2>&1
}

level_session() {
  local level=$1 corner=$2 spef=$bank_spef
  [ $level = rci_top ] && spef=$top_spef
  session ${level}_$corner RCI_CLOCK_ROLE=level RCI_LEVEL=$level RCI_CORNER=$corner \
    RCI_SPEF="${spef/CORNER/${extraction[$corner]}}" RCI_BANK_LIB="${bank_lib/CORNER/$corner}"
}

# The flat SPEF is large, so it lives only as long as its session. The
# joins take 2 GB each and run one at a time.
flat_session() {
  local corner=$1 spef=""
  if [ "$parasitics" != none ]; then
    spef=$out/flat_$corner.spef
    if ! flock "$out/flat_spef.lock" python3 scripts/flat_spef.py "$spef" "${top_spef/CORNER/${extraction[$corner]}}" \
        "${bank_spef/CORNER/${extraction[$corner]}}" u_bank0 u_bank1 u_bank2 u_bank3 \
        > "$out/flat_$corner.spef.log" 2>&1; then
      printf 'problem {cannot join the flat SPEF: %s}\n' "$(tail -n 1 "$out/flat_$corner.spef.log")" \
        > "$out/flat_$corner.rows"
      rm -f "$spef"
      return 1
    fi
  fi
  session flat_$corner RCI_CLOCK_ROLE=flat RCI_CORNER=$corner RCI_SPEF="$spef"
  local status=$?
  rm -f "$spef"
  return $status
}

# the flat sessions take longest and start first
jobs=("flat_session slow" "flat_session fast" "level_session rci_top typ" "level_session rci_top slow"
  "level_session rci_bank slow" "level_session rci_bank fast" "level_session rci_bank typ")
running=0
for job in "${jobs[@]}"; do
  if [ $running -ge "$threads" ]; then
    wait -n
    running=$((running - 1))
  fi
  $job &
  running=$((running + 1))
done
wait
rm -f "$out/flat_spef.lock"

grep -h '^clock_report' "$out"/*.log
RCI_CLOCK_ROLE=report RCI_CLOCK_OUT=$out RCI_REPORT=$out/clock_report.rpt \
  sta -no_init -exit scripts/clock_report.tcl > "$out/report.log" 2>&1
status=$?
verdict=$(grep '^clock_report: \(PASS\|FAIL\)' "$out/report.log")
if [ $status -ne 0 ] || [[ $verdict != "clock_report: PASS"* ]]; then
  echo "${verdict:-clock_report: FAIL the report stopped: $(grep -m 1 '^Error' "$out/report.log")}, $((SECONDS - start)) s"
  exit 1
fi
echo "$verdict, $((SECONDS - start)) s, report in $out/clock_report.rpt"
