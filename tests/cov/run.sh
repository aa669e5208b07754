#!/usr/bin/env bash
# Covariance unit bench: every case against the model, bit for bit.
# usage: tests/cov/run.sh [SEED]
set -uo pipefail
cd "$(dirname "$0")/../.."
seed=${1:-1}
out=build/cov
mkdir -p "$out"
failed=0
passed=0

if python3 model/stream.py >"$out/stream_model.log" 2>&1; then
  passed=$((passed + 1))
else
  echo "FAIL stream model self-test"
  failed=$((failed + 1))
fi

# each case with the condition that it must reach
declare -A must_cover=(
  [basic]=""
  [malformed]="stream_stall_cycles"
  [last_snapshot]=""
  [extremes]="rounding_ties"
  [backpressure]="stream_stall_cycles slot_wait_cycles engine_wait_cycles"
  [reset]=""
  [reset_accumulating]="resets_in_accumulation"
  [reset_loading]="resets_in_load"
)

for name in basic malformed last_snapshot extremes backpressure reset reset_accumulating reset_loading; do
  folder=$PWD/$out/$name
  log=$out/$name.log
  if ! python3 tests/cov/make_case.py "$name" "$seed" "$folder" >"$log" 2>&1; then
    echo "FAIL $name: case generation"
    failed=$((failed + 1))
    continue
  fi
  read -r -a args <"$folder/args"
  if ! timeout 600 tools/simulate tests/cov/files.f tb_cov "$seed" "+case=$folder" "${args[@]}" >>"$log" 2>&1; then
    echo "FAIL $name: simulation, see $log"
    failed=$((failed + 1))
    continue
  fi
  if ! grep -q "^PASS" "$log"; then
    echo "FAIL $name: no PASS line, see $log"
    failed=$((failed + 1))
    continue
  fi
  missed=""
  for cover in ${must_cover[$name]}; do
    if ! grep -Eq "^COVER $cover [1-9]" "$log"; then
      missed+=" $cover"
    fi
  done
  if [[ -n $missed ]]; then
    echo "FAIL $name: not reached:$missed"
    failed=$((failed + 1))
    continue
  fi
  # back-to-back frames must keep the covariance budget, about 3,000 cycles
  if [[ $name == basic ]]; then
    interval=$(awk '/^FIGURE cov_load_interval_cycles/ {print $3}' "$log")
    if [[ -z $interval || $interval -gt 2850 ]]; then
      echo "FAIL $name: ${interval:-no} cycles a frame, over 2850"
      failed=$((failed + 1))
      continue
    fi
    words=$(awk '/^FIGURE stream_frame_cycles/ {print $3}' "$log")
    if [[ $words != 192 ]]; then
      echo "FAIL $name: ${words:-no} cycles for a frame of 192 words"
      failed=$((failed + 1))
      continue
    fi
  fi
  echo "ok $name: $(grep '^FIGURE' "$log" | tr '\n' ' ')"
  passed=$((passed + 1))
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
