#!/usr/bin/env bash
# Bad designs of the covariance lane and output core clock gates, each a patch
# on a copy of the level's patched sources. The unit bench of the gated unit
# must fail on every one, with the checks named for it.
# usage: tests/lp/unit_gate_negative.sh [SOURCES [OUT]]
# SOURCES defaults to build/jade_lp/src, OUT to build/lp-verif/unit-gates.
set -uo pipefail
cd "$(dirname "$0")/../.."
sources=${1:-build/jade_lp/src}
work=${2:-build/lp-verif/unit-gates}

if [[ ! -f $sources/applied ]]; then
  echo "FAIL no patched sources in $sources (make LEVEL=jade_lp lp-sources)"
  exit 1
fi
if ! grep -q lane_clock_enable "$sources/rtl/jade_cov.sv" || ! grep -q core_clock_enable "$sources/rtl/jade_out_core.sv"; then
  echo "FAIL the sources in $sources have no unit clock gates"
  exit 1
fi
patches=(lp/negative/units/*.patch)
if [[ ! -f ${patches[0]} ]]; then
  echo "FAIL no bad designs in lp/negative/units"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# The bench for each bad design, and the checks that must catch it: an
# assertion as file:label, or the bench's own scoreboard. A lane that misses
# only a load's read data holds a value that no write uses, so only the lane's
# assertion can see it.
declare -A bench=(
  [lane_gate_late]=cov
  [lane_load_return_missing]=cov
  [core_gate_early]=out
  [core_start_missing]=out
  [divider_gate_waiting]=out
  [cordic_gate_waiting]=out
)
declare -A must_catch=(
  [lane_gate_late]="jade_cov_lane.sv:held_while_gated scoreboard"
  [lane_load_return_missing]="jade_cov_lane.sv:held_while_gated"
  [core_gate_early]="jade_out_mac.sv:held_while_gated"
  [core_start_missing]="jade_out_core.sv:held_while_gated scoreboard"
  [divider_gate_waiting]="jade_out_divider.sv:held_while_gated scoreboard"
  [cordic_gate_waiting]="jade_out_cordic.sv:held_while_gated scoreboard"
)

caught=0
missed=0
for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  copy=$work/$name
  if [[ -z ${bench[$name]:-} ]]; then
    echo "MISSED $name: no bench and no expected check listed for it"
    missed=$((missed + 1))
    continue
  fi
  mkdir -p "$copy"
  cp -r "$sources" "$copy/src"
  cp -r model "$copy/src/model"
  cp -r tests/out "$copy/src/tests/out"
  if ! patch -s -p1 -d "$copy/src" < "$patch" > "$copy/patch.log" 2>&1; then
    echo "MISSED $name: the patch does not apply, see $copy/patch.log"
    missed=$((missed + 1))
    continue
  fi

  start=$SECONDS
  case ${bench[$name]} in
    cov) bash "$copy/src/tests/cov/run.sh" 1 > "$copy/run.log" 2>&1 ;;
    out) bash "$copy/src/tests/out/run.sh" > "$copy/run.log" 2>&1 ;;
  esac
  status=$?
  logs=$(find "$copy/src/build" -name '*.log' | sort)

  # An error line names its source line. A labelled assertion there is named
  # by file and label, and an error from a testbench file is the scoreboard.
  found=$(grep -h -E '^ERROR' $logs 2>/dev/null | grep -o -E '[^ :/]+\.sv:[0-9]+' | sort -u \
    | while IFS=: read -r file line; do
        path=$(find "$copy/src/rtl" "$copy/src/tests" -name "$file" | head -1)
        label=$(sed -n "${line}p" "$path" | grep -o -E '^ *[a-z_0-9]+: *assert' | sed -E 's/ *: *assert//; s/^ *//')
        if [[ -n $label ]]; then
          echo "$file:$label"
        elif [[ $file == tb_* ]]; then
          echo scoreboard
        else
          echo "$file:$line"
        fi
      done | sort -u | tr '\n' ' ' | sed 's/ $//')

  absent=""
  for check in ${must_catch[$name]}; do
    if [[ " $found " != *" $check "* ]]; then
      absent+=" $check"
    fi
  done
  if [[ $status -eq 0 ]]; then
    echo "MISSED $name: the ${bench[$name]} bench passed ($((SECONDS - start)) s)"
    missed=$((missed + 1))
  elif [[ -n $absent ]]; then
    echo "MISSED $name: not caught by$absent (found: ${found:-nothing}), see $copy/run.log"
    missed=$((missed + 1))
  else
    echo "caught $name by the ${bench[$name]} bench ($((SECONDS - start)) s): $found"
    grep -h -m 1 -E '^ERROR' $logs | head -1 | cut -c1-160 | sed 's/^/    first error: /'
    caught=$((caught + 1))
  fi
done

echo "$caught passed, $missed failed"
[[ $missed -eq 0 && $caught -gt 0 ]]
