#!/usr/bin/env bash
# Engine unit bench against vectors from the model, failing on any mismatch
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/engine
seed=${1:-1}
count=${2:-3}
mkdir -p "$out"

python3 model/engine.py --vectors "$out" --count "$count" --seed "$seed"

log="$out/bench.log"
status=0
tools/simulate tests/engine/engine.f jade_engine_tb "$seed" \
  +load="$out/load.hex" +expect="$out/expect.hex" +pivot="$out/pivot.hex" $(cat "$out/plusargs") >"$log" 2>&1 || status=$?
grep -E "matrix|PASS|FAIL|rror|ssert" "$log" | head -40 || true

if [[ $status -ne 0 ]] || ! grep -q "^PASS" "$log"; then
  echo "engine bench failed, see $log"
  exit 1
fi
echo "engine bench passed"
