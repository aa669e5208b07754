#!/usr/bin/env bash
# Bad designs of the gated memory clocks, each a patch on a copy of the
# level's patched sources. The wrapper benches must fail on every one, with
# the check named for it.
# usage: tests/lp/negative.sh [PATCH ...]   (default lp/negative/*.patch)
set -uo pipefail
cd "$(dirname "$0")/../.."
sources=build/jade_lp/src
work=build/lp-verif/negative

if [[ ! -f $sources/applied ]]; then
  echo "FAIL no patched sources in $sources (make LEVEL=jade_lp lp-sources)"
  exit 1
fi
patches=("$@")
if [[ ${#patches[@]} -eq 0 ]]; then
  patches=(lp/negative/*.patch)
fi
rm -rf "$work"
mkdir -p "$work"

# The check that must catch each bad design: an assertion of the RTL by its
# label, or a kind of bench error. The tied write enable keeps every
# assertion true, so only the scoreboard can catch it. The crossed clocks are
# crossed at the macro's pins, below every signal that the wrapper's
# assertions see, so the bench's edge count at the pins must catch them.
declare -A must_catch=(
  [gate_late]="assertion edge_when_enabled"
  [gate_other_port]="assertion read_edge_when_enabled"
  [write_enable_tied]="scoreboard"
  [clocks_crossed]="clock edge"
)
declare -A assertion_free=(
  [write_enable_tied]=1
  [clocks_crossed]=1
)

caught=0
missed=0
for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  copy=$work/$name
  mkdir -p "$copy"
  cp -r "$sources" "$copy/src"
  if ! patch -s -p1 -d "$copy/src" < "$patch" > "$copy/patch.log" 2>&1; then
    echo "MISSED $name: the patch does not apply, see $copy/patch.log"
    missed=$((missed + 1))
    continue
  fi
  bash tests/lp/run.sh "$copy/src" "$copy/logs" > "$copy/run.log" 2>&1
  status=$?

  # Failed assertions are reported at their source line, so each is named by
  # the label on that line.
  assertions=$(grep -h -E '^ERROR' "$copy"/logs/*.log 2>/dev/null \
    | grep -o -E '[^ :]+\.sv:[0-9]+' | sort -u \
    | while IFS=: read -r file line; do
        sed -n "${line}p" "$file" | grep -o -E '^ *[a-z_0-9]+: *assert' | sed -E 's/ *: *assert//; s/^ *//'
      done | sort -u | tr '\n' ' ' | sed 's/ $//')
  bench_errors=$(grep -h -o -E '^ERROR [a-z ]+( in |,)' "$copy"/logs/*.log 2>/dev/null \
    | sed -E 's/^ERROR //; s/( in |,)$//' | sort -u | tr '\n' ',' | sed 's/,$//; s/,/, /g')
  found="assertions: ${assertions:-none}; bench errors: ${bench_errors:-none}"
  expected=${must_catch[$name]:-}

  if [[ $status -eq 0 ]]; then
    echo "MISSED $name: the wrapper benches passed"
    missed=$((missed + 1))
  elif [[ -z $assertions && -z $bench_errors ]]; then
    echo "MISSED $name: the benches failed with no assertion or bench error, see $copy/run.log"
    missed=$((missed + 1))
  elif [[ $expected == assertion* && " $assertions " != *" ${expected#assertion } "* ]]; then
    echo "MISSED $name: no failure of ${expected#assertion } ($found)"
    missed=$((missed + 1))
  elif [[ -n $expected && $expected != assertion* && ", $bench_errors, " != *", $expected, "* ]]; then
    echo "MISSED $name: no $expected error ($found)"
    missed=$((missed + 1))
  elif [[ -n ${assertion_free[$name]:-} && -n $assertions ]]; then
    echo "MISSED $name: an assertion fired where only the scoreboard should ($found)"
    missed=$((missed + 1))
  else
    echo "caught $name: $found"
    grep -h -E '^(FAIL|PASS) ' "$copy/run.log" | sed 's/^/    /'
    grep -h -m 1 -E '^ERROR' "$copy"/logs/*.log | head -1 | cut -c1-160 | sed 's/^/    first error: /'
    caught=$((caught + 1))
  fi
done

echo "$caught passed, $missed failed"
[[ $missed -eq 0 && $caught -gt 0 ]]
