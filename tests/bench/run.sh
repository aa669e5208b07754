#!/usr/bin/env bash
# Builds the top-level testbench and runs every run of it.
# usage: tests/bench/run.sh [--simulate] [RUN ...]
# BENCH_BUILD overrides the build folder (default build/tb).
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

runs_all=(workload stream ahb reset_core reset_fabric reset_both handshake_fabric handshake_core)
period_ns=0.952
build=${BENCH_BUILD:-build/tb}
simulator=verilator
if [[ ${1:-} == --simulate ]]; then
  simulator=simulate
  shift
fi
runs=("${@:-${runs_all[@]}}")
mkdir -p "$build/logs"

# sources, packages first
bench=(tb/jade_tb_pkg.sv tb/jade_tb_axis_checker.sv tb/jade_tb_ahb_checker.sv tb/jade_tb.sv)
# The handshake check binds inside the design, which sign-off's bench must
# not do, so only this run of the testbench carries it.
bench+=(tests/bench/jade_handshake_check.sv)
design=($(ls rtl/*_pkg.sv 2>/dev/null) $(ls rtl/*.sv | grep -v '_pkg\.sv$') sim/*.sv)
printf "%s\n" "${design[@]/#/$root/}" "${bench[@]/#/$root/}" > "$build/jade_tb.f"

if [[ $simulator == verilator ]]; then
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module jade_tb \
    --build-jobs 4 -Mdir "$build/verilator" "${design[@]}" "${bench[@]}" > "$build/logs/build.log" 2>&1 \
    || { tail -20 "$build/logs/build.log"; echo "build failed"; exit 1; }
fi

failed=()
total=0
for run in "${runs[@]}"; do
  log="$build/logs/$run.log"
  start=$(date +%s.%N)
  if [[ $simulator == verilator ]]; then
    timeout 300 "$build/verilator/Vjade_tb" "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1 || true
  else
    timeout 900 tools/simulate "$build/jade_tb.f" jade_tb 1 "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1 || true
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)

  # The simulators add report lines of their own after the bench's last line.
  last=$(grep -E '^(BENCH|ERROR)' "$log" | tail -1 || true)
  if [[ $last == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failed+=("$run")
  fi
  printf '%-18s %-5s %6.1f s  %s\n' "$run" "$verdict" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
done

printf 'all runs %.1f s\n' "$total"
if [[ ${#failed[@]} -gt 0 ]]; then
  echo "failed: ${failed[*]}"
  exit 1
fi
