#!/usr/bin/env bash
# Output unit bench on the gated-clock level's patched copy, with the bench
# and the model beside it, since the level's sources carry neither.
# usage: tests/lp/out.sh [SOURCES [OUT]]
# SOURCES defaults to build/jade_lp/src, OUT to build/lp-verif/out.
set -uo pipefail
cd "$(dirname "$0")/../.."
sources=${1:-build/jade_lp/src}
work=${2:-build/lp-verif/out}

if [[ ! -f $sources/applied ]]; then
  echo "FAIL no patched sources in $sources (make LEVEL=jade_lp lp-sources)"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"
cp -r "$sources" "$work/src"
cp -r tests/out "$work/src/tests/out"
cp -r model "$work/src/model"

# The reset run cuts a result frame short, with the core's gates in use.
bash "$work/src/tests/out/run.sh"
