#!/bin/bash
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

verdict() {
  local report=$1
  tail -n 1 "$report" | grep -q -E '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

signoff_step() {
  local log=build/ci/$1.log
  shift
  mkdir -p build/ci
  signoff run "$@" 2>&1 | tee "$log"
  [ "${PIPESTATUS[0]}" -eq 0 ] && verdict "$log"
}

step reference-model python3 -m unittest discover -s model -p 'test_*.py'
step own-faults make check-faults
step top-function signoff_step top-function signoff/rci_top.toml --only lock,design,bench,coverage,mutants -j 12 --out build/ci/top-function
step bank-function signoff_step bank-function signoff/rci_bank.toml --only lock,design,bench -j 12 --out build/ci/bank-function
step bank-flow make ci-flow
step bank-early signoff_step bank-early signoff/rci_bank.toml --early build/rci_bank/3_place.odb --out build/ci/bank-early
step bank-views make bank-placed-views
step top-synth make top-synth
step top-early signoff_step top-early signoff/rci_top.toml --early build/rci_top/1_synth.v --out build/ci/top-early

echo
if [ -n "$failures" ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
