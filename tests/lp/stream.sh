#!/usr/bin/env bash
# Stream port bench on the gated-clock level's patched sources, and the same
# bench against a wrong expected word, which it must catch.
# usage: tests/lp/stream.sh [SOURCES [OUT]]
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
sources=${1:-build/jade_lp/src}
out=${2:-build/lp-verif/stream}

if [[ ! -f $sources/applied ]]; then
  echo "FAIL no patched sources in $sources (make LEVEL=jade_lp lp-sources)"
  exit 1
fi
sources=$(cd "$sources" && pwd)
rm -rf "$out"
mkdir -p "$out"

{
  echo "// written by tests/lp/stream.sh from $sources"
  ls "$sources"/rtl/*.sv "$sources"/sim/*.sv
  echo "$root/tests/lp/tb_lp_stream.sv"
} > "$out/stream.f"

# The last word of the fourth result, the one held while the output unit is
# idle, with its lowest bit flipped.
cp -r "$sources/tests/cases" "$out/corrupt_cases"
python3 - "$out/corrupt_cases/traffic.out.hex" <<'PY' || { echo "FAIL corrupt case not written"; exit 1; }
import sys
path = sys.argv[1]
lines = open(path).read().splitlines()
frame = -1
for number, line in enumerate(lines):
    if line.startswith("//"):
        continue
    flags = int(line[0], 16)
    if flags & 4:
        frame += 1
    if frame == 3 and flags & 1:
        lines[number] = line[:-1] + format(int(line[-1], 16) ^ 1, "x")
        break
else:
    sys.exit("no last word of the fourth result in " + path)
open(path, "w").write("\n".join(lines) + "\n")
PY

failed=0
passed=0

start=$SECONDS
log=$out/stream.log
timeout 600 tools/simulate "$out/stream.f" tb_lp_stream 1 "+cases=$sources/tests/cases" >"$log" 2>&1
status=$?
grep -E '^(frame|hold|FIGURE|COVER)' "$log"
if [[ $status -eq 0 ]] && grep -q '^PASS' "$log" && ! grep -q '^ERROR' "$log"; then
  echo "PASS stream ($((SECONDS - start)) s): $(grep '^PASS' "$log")"
  passed=$((passed + 1))
else
  echo "FAIL stream (exit $status, $((SECONDS - start)) s), see $log"
  grep -m 10 -E 'ERROR|FAIL|rror' "$log" | sed 's/^/    /'
  failed=$((failed + 1))
fi

start=$SECONDS
log=$out/corrupt.log
timeout 600 tools/simulate "$out/stream.f" tb_lp_stream 1 "+cases=$root/$out/corrupt_cases" >"$log" 2>&1
status=$?
if [[ $status -ne 0 ]] && grep -q '^ERROR.*result word 11 ' "$log"; then
  echo "PASS corrupt ($((SECONDS - start)) s), caught: $(grep -m 1 '^ERROR.*result word 11 ' "$log")"
  passed=$((passed + 1))
else
  echo "FAIL corrupt (exit $status): a wrong expected word of the held result was not caught, see $log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
