#!/usr/bin/env bash
# Output unit bench: model-written engine images, random sink, bit-exact frames.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/out/bench
status=0

run() {
  local name=$1 matrices=$2 seed=$3
  shift 3
  local folder=$work/$name
  python3 "$root/tests/out/make_vectors.py" "$folder" "$matrices" "$seed"
  local log=$folder/sim.log
  if (cd "$folder" && timeout 900 "$root/tools/simulate" "$root/tests/out/out.f" tb_jade_out "$seed" \
        $(cat counts.txt) "$@") >"$log" 2>&1 && grep -q '^PASS' "$log"; then
    echo "$name: $(grep -E '^(PASS|FIGURE)' "$log" | tr '\n' ' ')"
  else
    echo "$name: FAIL (see $log)"
    grep -E 'ERROR|Error|error' "$log" | head -5
    status=1
  fi
}

# correlated pairs through the covariance and engine models: bit-exact words,
# and each frame within the specification's tolerances
if [[ ${1:-} == chain ]]; then
  run chain chain 5 +ready=60
  misses=$work/chain/misses.txt
  if [[ -s $misses ]]; then
    echo "chain: $(wc -l < "$misses") frames beyond the tolerances:"
    sed 's/^/    /' "$misses"
    status=1
  fi
  exit $status
fi

# the bench must catch a wrong word
folder=$work/corrupt
python3 "$root/tests/out/make_vectors.py" "$folder" 4 9
sed -i '2s/.$/0/;2s/0$/1/' "$folder/expected.hex"
if (cd "$folder" && timeout 900 "$root/tools/simulate" "$root/tests/out/out.f" tb_jade_out 9 \
      $(cat counts.txt)) >"$folder/sim.log" 2>&1 || ! grep -q '^PASS' "$folder/sim.log"; then
  echo "corrupt: caught"
else
  echo "corrupt: FAIL, a wrong expected word passed"
  status=1
fi

run random_sink 24 1 +ready=60
run slow_sink 12 2 +ready=15
run full_rate 12 3 +ready=100
run reset 12 4 +ready=60 +test=reset
exit $status
