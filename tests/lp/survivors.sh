#!/usr/bin/env bash
# Mutants that survive sign-off's draw on jade_lp, each a patch on a copy of
# the level's sources with the unit bench that must catch it.
# usage: tests/lp/survivors.sh
set -uo pipefail
cd "$(dirname "$0")/../.."
sources=build/jade_lp/src
work=build/lp-verif/survivors

if [[ ! -f $sources/applied ]]; then
  echo "FAIL no patched sources in $sources (make LEVEL=jade_lp lp-sources)"
  exit 1
fi

# Mutant 6 of the draw holds bit 8 of lane 1's low product at 0. The block
# testbench's frames have block exponents large enough that the error falls
# below the loaded words' last bit, while the covariance bench's small and
# extreme frames load it.
declare -A bench=(
  [m6_lane_low_bit]="tests/cov/run.sh"
)

caught=0
missed=0
for patch in lp/negative/survivors/*.patch; do
  name=$(basename "$patch" .patch)
  copy=$work/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$sources" "$copy/src"
  cp -r model "$copy/src/model"
  if [[ -z ${bench[$name]:-} ]]; then
    echo "MISSED $name: no bench named for it"
    missed=$((missed + 1))
    continue
  fi
  if ! patch -s -p1 -d "$copy/src" < "$patch" > "$copy/patch.log" 2>&1; then
    echo "MISSED $name: the patch does not apply, see $copy/patch.log"
    missed=$((missed + 1))
    continue
  fi
  if bash "$copy/src/${bench[$name]}" > "$copy/run.log" 2>&1; then
    echo "MISSED $name: ${bench[$name]} passed"
    missed=$((missed + 1))
  else
    echo "caught $name by ${bench[$name]}: $(grep -h -m1 -E '^ERROR' -r "$copy/src/build" | head -1 | cut -c1-120)"
    caught=$((caught + 1))
  fi
done

echo "$caught caught, $missed missed"
[[ $missed -eq 0 && $caught -gt 0 ]]
