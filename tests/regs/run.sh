#!/usr/bin/env bash
# Register block bench: four seeds from all-X, one from a random start state
set -uo pipefail
cd "$(dirname "$0")/../.."
logs=build/regs
mkdir -p "$logs"

failed=0
run() {
  local name=$1
  shift
  local log=$logs/$name.log
  if timeout 300 tools/simulate tests/regs/regs.f tb_regs "$@" >"$log" 2>&1 && grep -q '^PASS$' "$log"; then
    echo "PASS $name: $(grep 'regs bench:' "$log")"
  else
    echo "FAIL $name, see $log"
    grep -m 5 -E 'ERROR|error' "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

for seed in 1 2 3 4; do
  run "seed$seed" "$seed"
done
run random_start 5 +random_start

[[ $failed -eq 0 ]]
