#!/usr/bin/env bash
# Runs each of the project's own layout and gate-level checks on a bad input
# made from the current build, and passes only if every check fails on it with
# the reason that the bad input should give.
# usage: tests/checks/negative.sh   (after make final; about two minutes)
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=build/negative
rm -rf "$work"
mkdir -p "$work"
summary=()
missed=0

# expect NAME PATTERN COMMAND...: the command must exit non-zero and its output
# must hold PATTERN (an extended regular expression).
expect() {
  local name=$1 pattern=$2
  shift 2
  local log="$work/$name.log"
  "$@" > "$log" 2>&1
  local status=$?
  if [[ $status -ne 0 ]] && grep -qE "$pattern" "$log"; then
    summary+=("failed as it should  $name: $(grep -m1 -E "$pattern" "$log" | cut -c1-110)")
  else
    summary+=("MISSED               $name (exit $status, no line matching '$pattern'), log $log")
    missed=$((missed + 1))
  fi
}

need() {
  for file in "$@"; do
    [[ -s $file ]] || { echo "NEGATIVE FAIL: $file is missing; run make final first"; exit 1; }
  done
}
need build/flow/jade_placed.def build/flow/jade_final.def build/synth/jade.v

# floorplan: a starting utilization that the outline does not give
sed -E 's/^(export JADE_UTILIZATION *= *).*/\10.60/' flow/config.mk > "$work/config_utilization.mk"
expect floorplan-utilization "FAIL starting utilization" \
  python3 scripts/check_floorplan.py build/flow/jade_placed.def "$work/config_utilization.mk" --netlist build/synth/jade.v

# floorplan: the old die of 206.766 x 139.050 um, whose core was 3:2 and whose
# die is 1.487 to 1
sed -E 's/^(DIEAREA \( 0 0 \) \( )[0-9]+ [0-9]+/\1206766 139050/' build/flow/jade_placed.def > "$work/die_aspect.def"
expect floorplan-die-aspect "FAIL die aspect 1.4870" \
  python3 scripts/check_floorplan.py "$work/die_aspect.def" flow/config.mk

# floorplan: a register-file bank left movable
sed -E 's/^( *- u_bank0\.u_macro fakeregfile_32x46 \+ )FIXED/\1PLACED/' build/flow/jade_placed.def > "$work/bank_placed.def"
expect floorplan-macro "FAIL u_bank0.u_macro is PLACED, not fixed" \
  python3 scripts/check_floorplan.py "$work/bank_placed.def" flow/config.mk

# final layout: every LVT cell swapped to SLVT
sed -E 's/_ASAP7_75t_L /_ASAP7_75t_SL /' build/flow/jade_final.def > "$work/all_slvt.def"
expect final-slvt-share "FAIL SLVT share" \
  python3 scripts/check_floorplan.py "$work/all_slvt.def" flow/config.mk --stage final

# The gate-level checks get a work folder of their own, so that the real
# check's logs stay.
gate=GATE_DIR=$work/gate
make --no-print-directory $gate $work/gate/layout/jade.v > "$work/netlist.log" 2>&1 \
  || { echo "NEGATIVE FAIL: layout netlist not written, log $work/netlist.log"; exit 1; }
netlist=$work/gate/layout/jade.v

# scan: one chain cut at the interrupt register's scan input
python3 - "$netlist" "$work/scan_cut.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
cell = re.search(r"\\u_regs\.irq\$_DFF_P_ +\(.*?\);", text, re.S)
if cell is None:
    sys.exit("no scan flop u_regs.irq in the netlist")
cut = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", cell.group(0))
open(sys.argv[2], "w").write(text.replace(cell.group(0), cut))
PY
expect scan-cut-chain "check-scan FAILED" make --no-print-directory $gate check-scan LAYOUT_NETLIST=$work/scan_cut.v

# four-state reset: the m_axis_tvalid output buffer driven by nothing
python3 - "$netlist" "$work/xprop_open.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
buffer = re.search(r"(\n +\w+ +\w+ +\(\.A\()(\w+)(\),\n +\.Y\(m_axis_tvalid\)\);)", text)
if buffer is None:
    sys.exit("no buffer drives m_axis_tvalid")
text = text.replace(buffer.group(0), buffer.group(1) + "negative_undriven" + buffer.group(3))
text = text.replace("\n wire ", "\n wire negative_undriven;\n wire ", 1)
open(sys.argv[2], "w").write(text)
PY
expect xprop-open-output "FAIL open reset (core|both)" make --no-print-directory $gate check-xprop \
  "XPROP_NETLISTS=open:$work/xprop_open.v" LAYOUT_NETLIST=$work/xprop_open.v

# clocks: a clock-path slew limit of 20 ps, which the tree cannot meet
{ cat constraints/jade_func.sdc; echo "set_max_transition 20 -clock_path [all_clocks]"; } > "$work/slew_20.sdc"
expect clocks-slew-limit "ERROR slew .* over 20.0 ps" make --no-print-directory $gate check-clocks \
  "CLOCK_MODES=func:$work/slew_20.sdc"

# read ports: a port whose registers the design does not have
expect read-ports-missing "ERROR read port engine 0 R5: no registers named no_such_register" \
  env JADE_READ_PORTS="R0 read_data0 R5 no_such_register" make --no-print-directory report-timing REPORT_STAGE=4_cts

printf '%s\n' "${summary[@]}"
if [[ $missed -ne 0 ]]; then
  echo "NEGATIVE FAIL: $missed checks passed a bad input"
  exit 1
fi
echo "NEGATIVE PASS: ${#summary[@]} checks each failed on their bad input"
