#!/usr/bin/env bash
# Wrapper benches of the gated-clock level on its patched sources.
# usage: tests/lp/run.sh [SOURCES [OUT]]
# SOURCES defaults to build/jade_lp/src, OUT to build/lp-verif/wrappers.
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
sources=${1:-build/jade_lp/src}
out=${2:-build/lp-verif/wrappers}
seeds=(1 2)

if [[ ! -f $sources/applied ]]; then
  echo "FAIL no patched sources in $sources (make LEVEL=jade_lp lp-sources)"
  exit 1
fi
sources=$(cd "$sources" && pwd)
mkdir -p "$out"

# file lists
for wrapper in bank inbuf; do
  case $wrapper in
    bank) design=(sim/ICGx1_ASAP7_75t_L.sv sim/fakeregfile_32x46.sv rtl/jade_clock_gate.sv rtl/jade_bank.sv) ;;
    inbuf) design=(sim/ICGx1_ASAP7_75t_L.sv sim/fakeram_256x64.sv rtl/jade_clock_gate.sv rtl/jade_inbuf.sv) ;;
  esac
  {
    echo "// written by tests/lp/run.sh from $sources"
    printf "%s\n" "${design[@]/#/$sources/}"
    echo "$root/tests/lp/tb_lp_$wrapper.sv"
  } > "$out/$wrapper.f"
done

failed=0
passed=0
for wrapper in bank inbuf; do
  for seed in "${seeds[@]}"; do
    name=${wrapper}_seed$seed
    log=$out/$name.log
    start=$SECONDS
    timeout 120 tools/simulate "$out/$wrapper.f" "tb_lp_$wrapper" "$seed" "+seed=$seed" >"$log" 2>&1
    status=$?
    if [[ $status -eq 0 ]] && grep -q '^PASS' "$log" && ! grep -q '^ERROR' "$log"; then
      echo "PASS $name ($((SECONDS - start)) s)"
      passed=$((passed + 1))
    else
      echo "FAIL $name (exit $status, $((SECONDS - start)) s), see $log"
      grep -m 8 -E '^ERROR|[Aa]ssert|FAIL' "$log" | sed 's/^/    /'
      failed=$((failed + 1))
    fi
    grep '^CASE' "$log" | sed 's/^/    /'
  done
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 && $passed -gt 0 ]]
