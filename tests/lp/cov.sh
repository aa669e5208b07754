#!/usr/bin/env bash
# Covariance unit bench on the gated-clock level's patched copy, with the
# model beside it, since the level's sources carry no model.
# usage: tests/lp/cov.sh [SEED]
set -uo pipefail
cd "$(dirname "$0")/../.."
seed=${1:-1}
sources=build/jade_lp/src
work=build/lp-verif/cov

if [[ ! -f $sources/applied ]]; then
  echo "FAIL no patched sources in $sources (make LEVEL=jade_lp lp-sources)"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"
cp -r "$sources" "$work/src"
cp -r model "$work/src/model"

# The reset cases put a core reset into a frame, into the accumulation and
# into a load, while the bank and buffer gates are active.
bash "$work/src/tests/cov/run.sh" "$seed"
