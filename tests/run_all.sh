#!/usr/bin/env bash
# Runs every test of the project; a test listed in tests/known_misses may fail
# and is reported as a known miss, while any other failure fails the run.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/tests
misses=tests/known_misses

declare -a names commands
add() {
  names+=("$1")
  commands+=("$2")
}

# model self-tests
add model_engine "python3 model/engine.py --selftest"
add model_cov "python3 model/cov.py --selftest"
add model_out "python3 model/out.py --selftest"
add model_out_pairs "python3 model/out.py --pairs"
add model_cases "python3 model/make_cases.py --check"

# unit benches
add unit_engine "bash tests/engine/run.sh"
add unit_cov "bash tests/cov/run.sh"
add unit_out "bash tests/out/run.sh"
add unit_out_chain "bash tests/out/run.sh chain"
add unit_regs "bash tests/regs/run.sh"

# block testbench, every run
add bench "bash tests/bench/run.sh"

# revision 1.1: the register bench and the block testbench on the ECO level's
# patched copies
add eco_sources "make --no-print-directory LEVEL=jade_eco1 eco-sources"
add unit_regs_eco1 "bash build/jade_eco1/src/tests/regs/run.sh"
add bench_eco1 "bash build/jade_eco1/src/tests/bench/run.sh"

# gated memory clocks: the wrapper benches and their bad designs, the stream
# ports, the covariance bench and the block testbench on the level's copies
add lp_sources "make --no-print-directory LEVEL=jade_lp lp-sources"
add lp_wrappers "bash tests/lp/run.sh"
add lp_negative "bash tests/lp/negative.sh"
add lp_stream "bash tests/lp/stream.sh"
add unit_cov_lp "bash tests/lp/cov.sh"
add bench_lp "bash build/jade_lp/src/tests/bench/run.sh"

# idle clock gates of the covariance lanes and the output core: the output
# unit bench on the level's copy, and the gates' bad designs
add unit_out_lp "bash tests/lp/out.sh"
add lp_unit_gate_negative "bash tests/lp/unit_gate_negative.sh"
add lp_survivors "bash tests/lp/survivors.sh"

passed=0
failed=0
known=0
unexpected_pass=0
for index in "${!names[@]}"; do
  name=${names[$index]}
  log=build/tests/$name.log
  listed=$(awk -v n="$name" '$1 == n' "$misses" 2>/dev/null)
  start=$SECONDS
  if bash -c "${commands[$index]}" >"$log" 2>&1; then
    if [[ -n $listed ]]; then
      echo "PASS (listed as a miss: remove it from $misses) $name"
      unexpected_pass=$((unexpected_pass + 1))
    else
      echo "PASS $name ($((SECONDS - start)) s)"
      passed=$((passed + 1))
    fi
  else
    if [[ -n $listed ]]; then
      echo "KNOWN MISS $name ($((SECONDS - start)) s): ${listed#"$name"}"
      known=$((known + 1))
    else
      echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
      tail -n 15 "$log" | sed 's/^/    /'
      failed=$((failed + 1))
    fi
  fi
done

echo "known misses: $known, listed in $misses"
failed=$((failed + unexpected_pass))
echo "tests: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
