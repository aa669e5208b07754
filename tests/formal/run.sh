#!/usr/bin/env bash
# Equivalence proofs of surviving mutants, each also run on a caught change
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${FORMAL_OUT:-build/formal}
[[ $out = /* ]] || out=$root/$out
# the .sby files name the generated sources through this variable
export FORMAL_OUT=$out
limit=${FORMAL_TIME_LIMIT:-900}
failed=0

# An edit made by sed must have landed, or a proof would run on the RTL itself.
changed() {
  local name=$1 original=$2 copy=$3 lines=$4
  if [[ $(diff "$original" "$copy" | grep -c '^[<>]') -ne $lines ]]; then
    echo "FAIL $name: $copy was not made, the RTL has changed"
    exit 1
  fi
}

prove() {
  local name=$1 dir=$2 sby=$3 task=$4 seconds=${5:-$limit}
  local log=$out/$name.log
  rm -rf "$out/$name"
  if (cd tests/formal/$dir && timeout "$seconds" sby -f -d "$out/$name" "$sby" $task) > "$log" 2>&1; then
    echo "PASS $name: $(grep -h 'DONE' "$log" | tail -1 | sed 's/.*DONE/DONE/')"
  else
    echo "FAIL $name (time limit $seconds s or an unexpected result), see $log"
    failed=$((failed + 1))
  fi
}

# mutant 109: the divider's forced flag written on every cycle but prepare
mkdir -p $out/m109
divider=rtl/jade_out_divider.sv
sed -e 's/^module jade_out_divider (/module jade_out_divider_mutant (/' \
    -e '/^        forced <= a_raw\[23\];$/d' \
    -e '/^        forced <= (magnitude_b == 24.d0) | too_large;$/d' \
    -e 's/^  \/\/ round half to even, sign and saturate$/  always_ff @(posedge clk) begin\n    if (!prepare) begin\n      if (root_mode) begin\n        forced <= a_raw[23];\n      end else begin\n        forced <= (magnitude_b == 24'"'"'d0) | too_large;\n      end\n    end\n  end\n\n&/' \
    $divider > $out/m109/mutant.sv
changed m109 $divider $out/m109/mutant.sv 14

# caught mutant 8 of run whole-3: negative stuck at 1 at prepare
sed -e 's/^module jade_out_divider (/module jade_out_divider_mutant (/' \
    -e 's/^      negative <= a_raw\[23\] ^ b_raw\[23\];$/      negative <= 1'"'"'b1;/' \
    $divider > $out/m109/caught.sv
changed m109 $divider $out/m109/caught.sv 4

prove m109-proof m109 divider.sby proof
prove m109-caught m109 divider.sby negative

# The miter holds only if the unit starts a division only when none is open
# and reads the result only when done. A core that starts while waiting, and
# a unit that restarts the core while it runs, must break that.
sed 's/^  assign active = running \& loaded \& ~waiting;$/  assign active = running \& loaded;/' \
  rtl/jade_out_core.sv > $out/m109/core_changed.sv
changed m109 rtl/jade_out_core.sv $out/m109/core_changed.sv 2
sed 's/^          if (!core_busy) begin$/          if (1'"'"'b1) begin/' \
  rtl/jade_out.sv > $out/m109/unit_changed.sv
changed m109 rtl/jade_out.sv $out/m109/unit_changed.sv 2

prove m109-use m109 divider_use.sby proof 600
prove m109-use-core-changed m109 divider_use.sby core_changed 600
prove m109-use-unit-changed m109 divider_use.sby unit_changed 600

# mutant 92: the fetch's exponent loaded while busy instead of while idle
mkdir -p $out/m92
sed 's/^    if (load_hit \&\& load_last) begin$/    if (load_valid \&\& load_last) begin/' \
  rtl/jade_engine_sequencer.sv > $out/m92/sequencer_changed.sv
changed m92 rtl/jade_engine_sequencer.sv $out/m92/sequencer_changed.sv 2
prove m92-hold m92 sequencer_hold.sby proof
prove m92-hold-changed m92 sequencer_hold.sby negative
prove m92-exponent m92 exponent.sby proof
prove m92-exponent-unheld m92 exponent.sby negative

# mutant 17: bit 8 of the reported matrix cycles held at 0
# The reader takes no concurrent assertion, so those of the load unit and of
# the register block's core side are cut from copies.
mkdir -p $out/m17
sed '/^  word_fits: assert property/,/^    entry_valid |->/d' \
  rtl/jade_cov_load.sv > $out/m17/jade_cov_load.sv
changed m17 rtl/jade_cov_load.sv $out/m17/jade_cov_load.sv 2
sed '/^  property count_no_wrap;$/,/^  assert property (count_no_wrap);$/d' \
  rtl/jade_regs_core.sv > $out/m17/jade_regs_core.sv
changed m17 rtl/jade_regs_core.sv $out/m17/jade_regs_core.sv 8

# A load that skips one entry must break the count. Loads start without a
# finished slot here, so that the model checker reaches one within 60 cycles.
sed 's/^      step <= step + 7.d1;$/      step <= step + ((step == 7'"'"'d40) ? 7'"'"'d2 : 7'"'"'d1);/' \
  $out/m17/jade_cov_load.sv > $out/m17/load_skipped.sv
changed m17 $out/m17/jade_cov_load.sv $out/m17/load_skipped.sv 2
sed 's/^  assign load_pending = !load_busy \&\& slot_ready_any\[load_slot\] \&\& engine_idle\[engine\];$/  assign load_pending = !load_busy \&\& engine_idle[engine];/' \
  rtl/jade_cov.sv > $out/m17/cov_unready.sv
changed m17 rtl/jade_cov.sv $out/m17/cov_unready.sv 2

prove m17-proof m17 matrix_cycles.sby proof 600
prove m17-skipped m17 matrix_cycles.sby skipped 600

[[ $failed -eq 0 ]]
