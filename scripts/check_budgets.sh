#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=${RCI_BUDGET_OUT:-build/signoff/own/budgets}
threads=${RCI_THREADS:-2}
modes=${RCI_MODES:-func shift}
toml=${RCI_BUDGET_TOML:-signoff/rci_bank.toml}
constraints=${RCI_CONSTRAINTS:-constraints}
top_level=${RCI_TOP_LEVEL:-rci_top}
bank_level=${RCI_BANK_LEVEL:-rci_bank}
bank_netlist=${RCI_BANK_NETLIST:-build/signoff/$bank_level/layout/final.v}
top_netlist=${RCI_TOP_NETLIST:-build/signoff/$top_level/layout/final.v}
bank_views=${RCI_BANK_VIEWS:-build/$bank_level/abstract/${bank_level}_CORNER.lib}
# empty SPEF names time both levels without parasitics
bank_spef=${RCI_BANK_SPEF-build/signoff/$bank_level/parasitics/CORNER.spef}
top_spef=${RCI_TOP_SPEF-build/signoff/$top_level/parasitics/CORNER.spef}
rm -rf "$out"
mkdir -p "$out"

for tool in sta python3; do
  if ! command -v $tool > /dev/null; then
    echo "budgets: FAIL $tool is not installed"
    exit 1
  fi
done

# port budgets and clock uncertainties of the sign-off configuration, its
# included files first
echo "budgets: port budgets from $toml"
if ! python3 - "$toml" > "$out/budgets.tcl" <<'EOF'; then
import sys
import tomllib


def fail(message):
    print(f"budgets: FAIL {message}")
    sys.exit(1)


def entries(path, seen):
    if path in seen:
        fail(f"{path} includes itself")
    try:
        with open(path, "rb") as file:
            data = tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    included = data.get("include", [])
    if isinstance(included, str):
        included = [included]
    found = []
    for other in included:
        found += entries(other, seen | {path})
    timing = data.get("timing", {})
    for kind in ("clock", "port"):
        for number, entry in enumerate(timing.get(kind, []), 1):
            found.append((f"{path} [[timing.{kind}]] {number}", kind, entry))
    return found


def words(where, entry, key, required):
    value = entry.get(key)
    if value is None:
        if required:
            fail(f"{where} has no {key}")
        return []
    if isinstance(value, str):
        value = [value]
    if not isinstance(value, list) or not value or not all(isinstance(word, str) and word for word in value):
        fail(f"{where}: {key} is not a name or a list of names")
    return value


def pair(where, entry, key):
    value = entry.get(key)
    if value is None:
        return []
    if (not isinstance(value, list) or len(value) != 2
            or not all(isinstance(number, (int, float)) and not isinstance(number, bool) for number in value)):
        fail(f"{where}: {key} is not a pair of numbers")
    return [float(number) for number in value]


def braced(items):
    return "{" + " ".join(str(item) for item in items) + "}"


ports = 0
for where, kind, entry in entries(sys.argv[1], frozenset()):
    if not isinstance(entry, dict):
        fail(f"{where} is not a table")
    names = words(where, entry, "name", True)
    modes = words(where, entry, "modes", False)
    if kind == "clock":
        print("clock", braced(names), braced(modes), braced(pair(where, entry, "uncertainty_ns")))
    else:
        ports += 1
        print("port", braced(names), braced(modes), braced(pair(where, entry, "input_ns")),
              braced(pair(where, entry, "output_ns")))
if not ports:
    fail(f"no [[timing.port]] entries in {sys.argv[1]}")
EOF
  cat "$out/budgets.tcl"
  exit 1
fi

declare -A extraction=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C)
failed=0
for corner in slow fast; do
  # the flat design's parasitics, joined across the bank pins
  spef=""
  top_corner=${top_spef/CORNER/${extraction[$corner]}}
  bank_corner=${bank_spef/CORNER/${extraction[$corner]}}
  view=${bank_views/CORNER/$corner}
  if [ -n "$top_corner" ] && [ -n "$bank_corner" ]; then
    spef=$out/flat_$corner.spef
    echo "budgets: $corner parasitics $top_corner and $bank_corner"
    if ! python3 scripts/flat_spef.py "$spef" "$top_corner" "$bank_corner" u_bank0 u_bank1 u_bank2 u_bank3 \
        | sed 's/^flat_spef: FAIL /budgets: FAIL /'; then
      echo "budgets: FAIL $corner: the parasitics of both levels cannot be joined"
      failed=$((failed + 1))
      continue
    fi
  elif [ -n "$top_corner$bank_corner" ]; then
    echo "budgets: FAIL $corner: parasitics for one level only"
    failed=$((failed + 1))
    continue
  fi

  for mode in $modes; do
    for side in flat view; do
      log=$out/$side.$corner.$mode.log
      session_spef=$spef
      [ $side = view ] && session_spef=$top_corner
      RCI_SIDE=$side RCI_CORNER=$corner RCI_MODE=$mode RCI_TOP_LEVEL=$top_level RCI_BANK_LEVEL=$bank_level \
        RCI_BANK_NETLIST=$bank_netlist RCI_TOP_NETLIST=$top_netlist RCI_BANK_VIEW=$view RCI_SPEF=$session_spef \
        RCI_SDC=$constraints/$top_level.$mode.sdc RCI_FIGURES=$out/$side.$corner.$mode.txt \
        timeout 1h sta -no_init -threads "$threads" -exit scripts/check_budgets.tcl > "$log" 2>&1
      status=$?
      grep '^budgets' "$log"
      if [ $status -ne 0 ] || ! grep -q "^budgets: $side $corner $mode done" "$log"; then
        if ! grep -q '^budgets: FAIL' "$log"; then
          echo "budgets: FAIL $side $corner $mode stopped with status $status: $(grep -m 1 -i '^error' "$log")"
        fi
        failed=$((failed + 1))
      fi
    done
  done
  rm -f "$spef"
done

# budgets against the figures of every session
RCI_BUDGET_OUT=$out RCI_MODES=$modes RCI_STEP_FAILURES=$failed \
  sta -no_init -exit scripts/check_budgets.tcl > "$out/summary.log" 2>&1
status=$?
grep '^budgets' "$out/summary.log"
if ! grep -q '^budgets: \(PASS\|FAIL\)' "$out/summary.log"; then
  echo "budgets: FAIL the summary stopped with status $status: $(grep -m 1 -i '^error' "$out/summary.log")"
  exit 1
fi
[ $status -eq 0 ] && grep -q '^budgets: PASS' "$out/summary.log"
