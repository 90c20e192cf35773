#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
limit=300
threads=4
failed=0

mkdir -p "$out"

if ! command -v rumur > /dev/null 2>&1; then
  echo "rumur not found, installing it"
  apt-get update && apt-get install -y rumur
fi
if ! command -v rumur > /dev/null 2>&1; then
  echo "FAIL rumur is not installed"
  exit 1
fi
rumur --version

# copy a model with constants changed, e.g. "LIVE_COMPLETION false"
variant() {
  local source=$1 name=$2
  shift 2
  cp "$root/model/$source.m" "$out/$name.m"
  while [ $# -gt 0 ]; do
    sed -i "s/^  $1 : [a-z0-9]*;/  $1 : $2;/" "$out/$name.m"
    if ! grep -q "^  $1 : $2;" "$out/$name.m"; then
      echo "FAIL $name: constant $1 not found"
      failed=1
      return 1
    fi
    shift 2
  done
}

# generate, compile and run one model, leaving its log and exit status.
# Status 125 is kept for a model that could not be built.
verify() {
  local name=$1
  shift
  rm -f "$out/$name.log"
  if ! rumur --threads "$@" -o "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur failed, see $out/$name.rumur.log"
    return 125
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
    echo "FAIL $name: compile failed"
    return 125
  fi
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
}

summary() {
  grep -A2 "State Space Explored" "$out/$1.log" | tail -1 | sed 's/^[[:space:]]*//'
}

pass() {
  local name=$1
  shift
  verify "$name" "$@"
  local status=$?
  if [ $status -eq 125 ]; then
    failed=1
  elif [ $status -eq 124 ]; then
    echo "FAIL $name: no result within $limit s"
    failed=1
  elif [ $status -ne 0 ] || ! grep -q "No error found" "$out/$name.log"; then
    echo "FAIL $name: $(grep -m1 -A2 'error trace for\|not hit' "$out/$name.log" | tr -s '\n\t' '  ')"
    failed=1
  else
    echo "pass $name: $(summary "$name")"
  fi
}

# the run must end in an error, and every expected message must appear
fails() {
  local name=$1 options=$2
  shift 2
  verify "$name" $options
  local status=$?
  if [ $status -eq 125 ]; then
    failed=1
    return
  fi
  if [ $status -eq 124 ]; then
    echo "FAIL $name: no counterexample within $limit s"
    failed=1
    return
  fi
  if [ $status -eq 0 ]; then
    echo "FAIL $name: passes with the fix turned off"
    failed=1
    return
  fi
  for message in "$@"; do
    if ! grep -q "$message" "$out/$name.log"; then
      echo "FAIL $name: expected \"$message\""
      failed=1
      return
    fi
  done
  echo "pass $name: fails as expected ($(printf '"%s" ' "$@"))"
}

# message model
cp "$root/model/bank_messages.m" "$out/bank_messages.m"
pass bank_messages "$threads"

variant bank_messages messages_events_last EVENTS_FIRST false \
  && fails messages_events_last 1 "stale hit"
variant bank_messages messages_insert_on_write REFUSE_INSERT_ON_WRITE false \
  && fails messages_insert_on_write 1 "stale hit"
variant bank_messages messages_no_generation GENERATION_CHECK false \
  && fails messages_no_generation 1 "tracked write has one entry"
variant bank_messages messages_early_fill_enable FILL_ENABLE_WAITS false \
  && fails messages_early_fill_enable 1 "promotion names a live fill"
variant bank_messages messages_shared_untracked PER_BANK_UNTRACKED false \
  && fails messages_shared_untracked 1 "write id already untracked"

# pipeline model, with all operations and with lookups and write events only
cp "$root/model/bank_pipeline.m" "$out/bank_pipeline.m"
pass bank_pipeline "$threads"
variant bank_pipeline pipeline_ordering IN_FLIGHT 4 ORDERING_RUN true \
  && pass pipeline_ordering "$threads"

variant bank_pipeline pipeline_ordering_all_buckets IN_FLIGHT 4 ORDERING_RUN true \
  HOLD_BEHIND_ALL_EVENTS true ORDER_ACROSS_BUCKETS true \
  && pass pipeline_ordering_all_buckets "$threads"

variant bank_pipeline pipeline_captured_completion LIVE_COMPLETION false \
  && fails pipeline_captured_completion 1 "bucket differs from serial order"
variant bank_pipeline pipeline_no_hold SAME_BUCKET_HOLD false \
  && fails pipeline_no_hold "$threads --max-errors 100000 --counterexample-trace off" \
       "table differs from serial order" \
       "way reallocated while a fill or write is in flight" \
       "unexpected write end"
variant bank_pipeline pipeline_lookup_overtakes IN_FLIGHT 4 ORDERING_RUN true HOLD_BEHIND_EVENTS false \
  && fails pipeline_lookup_overtakes 1 "host command overtook an older write event"
variant bank_pipeline pipeline_across_buckets IN_FLIGHT 4 ORDERING_RUN true ORDER_ACROSS_BUCKETS true \
  && fails pipeline_across_buckets 1 "host command overtook an older write event"

if [ $failed -ne 0 ]; then
  echo "model checks FAILED"
  exit 1
fi
echo "model checks passed"
