#!/bin/bash
set -uo pipefail

source=${1:-build/signoff/rci_top}
limit=10

if [ -d "$source" ]; then
  log="$source/bench/run.test=latency.log"
else
  log=$source
fi
if [ ! -f "$log" ]; then
  echo "latency: FAIL no bench log at $log"
  exit 1
fi

# every FIGURE latency line must parse, and a bank printed twice keeps its worst figure
declare -A worst
bad=0
while IFS= read -r line; do
  if [[ $line =~ ^FIGURE\ latency_bank([0-3])_cycles\ ([0-9]+(\.[0-9]+)?)$ ]]; then
    bank=${BASH_REMATCH[1]}
    cycles=${BASH_REMATCH[2]}
    if [ -z "${worst[$bank]:-}" ] || awk "BEGIN { exit !($cycles > ${worst[$bank]}) }"; then
      worst[$bank]=$cycles
    fi
  else
    echo "latency: cannot parse: $line"
    bad=1
  fi
done < <(grep -a '^FIGURE latency' "$log")

figures=""
for bank in 0 1 2 3; do
  cycles=${worst[$bank]:-}
  if [ -z "$cycles" ]; then
    echo "latency: no figure for bank $bank in $log"
    bad=1
    figures="$figures bank$bank=missing"
    continue
  fi
  figures="$figures bank$bank=$cycles"
  if awk "BEGIN { exit !($cycles > $limit) }"; then
    bad=1
  fi
done

if [ $bad -ne 0 ]; then
  echo "latency: FAIL$figures cycles, limit $limit, from $log"
  exit 1
fi
echo "latency: PASS$figures cycles, limit $limit, from $log"
