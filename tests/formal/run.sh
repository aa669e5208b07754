#!/usr/bin/env bash
# Equivalence proofs of surviving mutants, each also run on a caught change
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/formal
limit=${FORMAL_TIME_LIMIT:-900}
failed=0

# mutant 109: the divider's forced flag written on every cycle but prepare
mkdir -p $out/m109
divider=rtl/jade_out_divider.sv
sed -e 's/^module jade_out_divider (/module jade_out_divider_mutant (/' \
    -e '/^        forced <= a_raw\[23\];$/d' \
    -e '/^        forced <= (magnitude_b == 24.d0) | too_large;$/d' \
    -e 's/^  \/\/ round half to even, sign and saturate$/  always_ff @(posedge clk) begin\n    if (!prepare) begin\n      if (root_mode) begin\n        forced <= a_raw[23];\n      end else begin\n        forced <= (magnitude_b == 24'"'"'d0) | too_large;\n      end\n    end\n  end\n\n&/' \
    $divider > $out/m109/mutant.sv

# caught mutant 8 of run whole-3: negative stuck at 1 at prepare
sed -e 's/^module jade_out_divider (/module jade_out_divider_mutant (/' \
    -e 's/^      negative <= a_raw\[23\] ^ b_raw\[23\];$/      negative <= 1'"'"'b1;/' \
    $divider > $out/m109/caught.sv

# The edits must have landed, or the proof would compare the RTL with itself.
if [[ $(diff $divider $out/m109/mutant.sv | grep -c '^[<>]') -ne 14 ]] \
   || [[ $(diff $divider $out/m109/caught.sv | grep -c '^[<>]') -ne 4 ]]; then
  echo "FAIL m109: the mutated divider was not made, the RTL has changed"
  exit 1
fi

prove() {
  local name=$1 dir=$2 sby=$3 task=$4 seconds=${5:-$limit}
  local log=$root/$out/$name.log
  rm -rf "$root/$out/$name"
  if (cd tests/formal/$dir && timeout "$seconds" sby -f -d "$root/$out/$name" "$sby" $task) > "$log" 2>&1; then
    echo "PASS $name: $(grep -h 'DONE' "$log" | tail -1 | sed 's/.*DONE/DONE/')"
  else
    echo "FAIL $name (time limit $seconds s or an unexpected result), see $log"
    failed=$((failed + 1))
  fi
}

prove m109-proof m109 divider.sby proof
prove m109-caught m109 divider.sby negative

# mutant 92: the fetch's exponent loaded while busy instead of while idle
mkdir -p $out/m92
sed 's/^    if (load_hit \&\& load_last) begin$/    if (load_valid \&\& load_last) begin/' \
  rtl/jade_engine_sequencer.sv > $out/m92/sequencer_changed.sv
if [[ $(diff rtl/jade_engine_sequencer.sv $out/m92/sequencer_changed.sv | grep -c '^[<>]') -ne 2 ]]; then
  echo "FAIL m92: the changed sequencer was not made, the RTL has changed"
  exit 1
fi
prove m92-hold m92 sequencer_hold.sby proof
prove m92-hold-changed m92 sequencer_hold.sby negative
prove m92-exponent m92 exponent.sby proof
prove m92-exponent-unheld m92 exponent.sby negative

# The rules of the divider's use hold the m109 proof together. They are not
# yet decided within the time limit, so this step fails until they are.
prove m109-use m109 divider_use.sby "" 600

[[ $failed -eq 0 ]]
