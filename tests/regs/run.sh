#!/usr/bin/env bash
# Register block bench: four seeds from all-X and one from a random start
# state, at 1.05 GHz and for the 1.1 GHz grade. With the argument
# short_core_reset it runs the grade with a core reset one cycle short, and
# with tight_event_latency it holds the grade's events to 33 core cycles, one
# under the worst that the grade's runs measure. Both must fail.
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
    echo "    $(grep 'reset lengths:' "$log")"
    echo "    $(grep 'event latency:' "$log")"
    echo "    $(grep 'core release:' "$log")"
    echo "    $(grep 'status after release:' "$log")"
  else
    echo "FAIL $name, see $log"
    grep -m 8 -E 'ERROR|error' "$log" | sed 's/^/    /'
    grep -E 'reset lengths:|event latency:|core release:|status after release:|regs bench:' "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

case ${1:-all} in
  all)
    for seed in 1 2 3 4; do
      run "seed$seed" "$seed"
    done
    run random_start 5 +random_start
    for seed in 1 2 3 4; do
      run "jade_1100_seed$seed" "$seed" +grade=jade_1100
    done
    run jade_1100_random_start 5 +grade=jade_1100 +random_start
    ;;
  short_core_reset)
    run jade_1100_short_core_reset_seed1 1 +grade=jade_1100 +core_reset_cycles=10
    run jade_1100_short_core_reset_random_start 5 +grade=jade_1100 +random_start +core_reset_cycles=10
    ;;
  tight_event_latency)
    run jade_1100_tight_event_latency_seed1 1 +grade=jade_1100 +event_latency_limit=33
    run jade_1100_tight_event_latency_random_start 5 +grade=jade_1100 +random_start +event_latency_limit=33
    ;;
  *)
    echo "usage: $0 [all | short_core_reset | tight_event_latency]" >&2
    exit 2
    ;;
esac

[[ $failed -eq 0 ]]
