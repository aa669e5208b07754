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

# footprints: an SLVT master with one pin moved by 0.018 um
lefs=/opt/orfs/flow/platforms/asap7/lef
awk '/^MACRO NAND2xp5_ASAP7_75t_SL/ {inside = 1} inside && /PIN A/ {pin = 1}
  inside && pin && /^ *RECT / && !moved {$2 = sprintf("%.3f", $2 + 0.018); $4 = sprintf("%.3f", $4 + 0.018); moved = 1}
  {print}' "$lefs/asap7sc7p5t_28_SL_1x_220121a.lef" > "$work/pin_moved_SL.lef"
expect vt-footprint "FAIL NAND2xp5_ASAP7_75t_SL: pin A" \
  python3 scripts/vt_footprints.py --tech "$lefs/asap7_tech_1x_201209.lef" --lvt "$lefs/asap7sc7p5t_28_L_1x_220121a.lef" \
  --slvt "$work/pin_moved_SL.lef"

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

# register block bench: the grade's core reset one cycle short at 0.909 ns
expect regs-short-core-reset "report launched .* before the acknowledge settles" \
  bash tests/regs/run.sh short_core_reset

# register block bench: the grade's events held to 33 core cycles, under the 34 it measures
expect regs-tight-event-latency "event took [0-9.]+ core cycles to reach [A-Z_]+ and IRQ_STATUS, over the limit of 33" \
  bash tests/regs/run.sh tight_event_latency

# hand-off views: check-views pointed at one bad view, with its logs kept apart
for file in build/views/jade.lef build/views/jade_ss.lib build/views/jade.v build/views/jade_func.sdc; do
  [[ -s $file ]] || { echo "NEGATIVE FAIL: $file is missing; run make views first"; exit 1; }
done

# views: the stream input's valid pin moved to the north edge
python3 - build/views/jade.lef "$work/views_pin_north.lef" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
pin = re.search(r"^  PIN s_axis_tvalid\n.*?^  END s_axis_tvalid\n", text, re.S | re.M)
if size is None or pin is None:
    sys.exit("no size or no pin s_axis_tvalid in the LEF")
x, top = float(size.group(1)) / 2, float(size.group(2))
shape = f"LAYER M5 ;\n        RECT  {x:.3f} {top - 0.084:.3f} {x + 0.024:.3f} {top:.3f} ;"
moved = re.sub(r"LAYER \w+ ;\s*RECT [^;]*;", shape, pin.group(0))
open(sys.argv[2], "w").write(text.replace(pin.group(0), moved))
PY
expect views-pin-side "FAIL lef: pin s_axis_tvalid is on the north edge, not on the west edge" \
  make --no-print-directory check-views VIEWS_CHECK_LEF=$work/views_pin_north.lef VIEWS_CHECK_DIR=$work/views_pin_side

# views: an abstract of the die before RTL freeze, 206.766 x 139.050 um
sed -E 's/^(  SIZE )[0-9.]+ BY [0-9.]+ ;/\1206.766 BY 139.05 ;/' build/views/jade.lef > "$work/views_old_size.lef"
expect views-lef-size "FAIL lef: size 206.766 x 139.050 um is not the final die" \
  make --no-print-directory check-views VIEWS_CHECK_LEF=$work/views_old_size.lef VIEWS_CHECK_DIR=$work/views_lef_size

# views: the slow model without the hold arcs of s_axis_tvalid
mkdir -p "$work/views_hold"
python3 - build/views/jade_ss.lib "$work/views_hold/jade_ss.lib" <<'PY'
import sys
text = open(sys.argv[1]).read()

def closing(start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1

start = text.find('pin("s_axis_tvalid")')
if start < 0:
    sys.exit("no pin s_axis_tvalid in the model")
end = closing(start)
pin = text[start:end]
kept, position, dropped = [], 0, 0
while (timing := pin.find("timing()", position)) >= 0:
    stop = closing(start + timing) - start
    kept.append(pin[position:timing])
    if "timing_type : hold_" in pin[timing:stop]:
        dropped += 1
    else:
        kept.append(pin[timing:stop])
    position = stop
kept.append(pin[position:])
if not dropped:
    sys.exit("s_axis_tvalid has no hold arc to drop")
open(sys.argv[2], "w").write(text[:start] + "".join(kept) + text[end:])
PY
expect views-hold-arc "FAIL jade_ss.lib: input s_axis_tvalid has no hold arc against core_clk" \
  make --no-print-directory check-views VIEWS_CHECK_SLOW=$work/views_hold/jade_ss.lib VIEWS_CHECK_DIR=$work/views_hold_arc

# views: one buffer of the netlist swapped for a cell that neither the kit nor the memories have
sed '0,/^ BUFx2_ASAP7_75t_L /s// UNKNOWN_BUFFER /' build/views/jade.v > "$work/views_unknown_cell.v"
expect views-unknown-cell "FAIL netlist: unknown cell UNKNOWN_BUFFER" \
  make --no-print-directory check-views VIEWS_CHECK_NETLIST=$work/views_unknown_cell.v VIEWS_CHECK_DIR=$work/views_unknown_cell

# views: a second module in the netlist
{ cat build/views/jade.v; printf 'module spare_gates (a, y);\n input a;\n output y;\n INVx1_ASAP7_75t_R u_inv (.A(a), .Y(y));\nendmodule\n'; } \
  > "$work/views_extra_module.v"
expect views-extra-module "FAIL netlist: modules besides one jade: \['spare_gates'\]" \
  make --no-print-directory check-views VIEWS_CHECK_NETLIST=$work/views_extra_module.v VIEWS_CHECK_DIR=$work/views_extra_module

# views: functional constraints that name a port the netlist does not have
{ cat build/views/jade_func.sdc; echo "set_input_delay 100 -clock core_clk [get_ports s_axis_tuser]"; } > "$work/views_func.sdc"
expect views-sdc-warning "Warning [0-9]+: views_func.sdc line [0-9]+, port 's_axis_tuser' not found" \
  make --no-print-directory check-views "VIEWS_CHECK_SDC=$work/views_func.sdc build/views/jade_shift.sdc" VIEWS_CHECK_DIR=$work/views_sdc_warning

# views: the slow model without the clocks' minimum period and power pins, as the timer writes it
mkdir -p "$work/views_period"
python3 - build/views/jade_ss.lib "$work/views_period/jade_ss.lib" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
text, periods = re.subn(r"\n      timing\(\) \{\n        related_pin : \"\w+\";\n        timing_type : minimum_period;(?:\n.*?){6}\n      \}", "", text)
text, supplies = re.subn(r'pg_pin\("(VDD|VSS)"\) \{[^}]*\}', r'pin("\1") {\n      direction : input;\n    }', text)
if periods != 2 or supplies != 2:
    sys.exit(f"removed {periods} minimum periods and {supplies} supply pins, expected 2 and 2")
open(sys.argv[2], "w").write(text)
PY
expect views-model-period "FAIL jade_ss.lib: clock pin core_clk has no minimum period" \
  make --no-print-directory check-views VIEWS_CHECK_SLOW=$work/views_period/jade_ss.lib VIEWS_CHECK_DIR=$work/views_model_period

# views: the parasitics that release 1.0 delivered, with no cut resistance
make --no-print-directory views-release-1.0 > "$work/views_release_1_0.log" 2>&1 \
  || { echo "NEGATIVE FAIL: release 1.0's parasitics were not made, see $work/views_release_1_0.log"; exit 1; }
expect views-slack "FAIL slack ss func setup: -?[0-9.]+ ps, sign-off [0-9.]+ ps" \
  make --no-print-directory check-views "VIEWS_CHECK_SPEF=$(echo build/views/work/release-1.0/jade_{ss,ff,tt}.spef)" \
  VIEWS_CHECK_DIR=$work/views_slack

# cell growth: a synthesized netlist whose instance names the layout lacks,
# so every layout cell is new and none has a known name
sed -E 's/^( +[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ +\\?)/\1renamed_/' build/synth/jade.v > "$work/growth_renamed.v"
expect growth-unclassified "ERROR cell growth: 2_floorplan has [0-9]+ unclassified cells" \
  make --no-print-directory report-cell-growth GROWTH_NETLIST=$work/growth_renamed.v

# cell growth: the routed database missing
mkdir -p "$work/growth_results"
for stage in 2_floorplan 3_place 4_cts 6_final; do
  ln -sf "$(pwd)/build/flow/results/asap7/jade/base/$stage.odb" "$work/growth_results/"
done
expect growth-missing-stage "ERROR cell growth: missing .*5_route.odb" \
  make --no-print-directory report-cell-growth GROWTH_RESULTS=$work/growth_results

# revision 1.1: each bad design in eco/negative, on a copy of the ECO level's
# patched sources, must fail the bench that checks it
make --no-print-directory LEVEL=jade_eco1 eco-sources > "$work/eco_sources.log" 2>&1 \
  || { echo "NEGATIVE FAIL: revision 1.1 sources were not made, see $work/eco_sources.log"; exit 1; }
eco_copy() {
  local copy="$work/eco_$1"
  rm -rf "$copy"
  cp -r build/jade_eco1/src "$copy"
  patch -s -p1 -d "$copy" < "eco/negative/$1.patch" || { echo "NEGATIVE FAIL: eco/negative/$1.patch does not apply"; exit 1; }
  echo "$copy"
}
copy=$(eco_copy ready_early)
expect eco-bench-ready-early "^ready +FAIL" bash "$copy/tests/bench/run.sh" ready
# each copy with its simulator build is about 170 MB: it goes once its log is
# written
rm -rf "$copy"
declare -A regs_messages=(
  [regs_ready_early]="IRQ_STATUS READY 1, expected 0, STATUS 10 then 10"
  [regs_ready_on_rise]="IRQ_STATUS READY 1, expected 0"
  [regs_ready_clear_wins]="IRQ_STATUS READY 0, expected 1"
  [regs_ready_clear_unread]="IRQ_STATUS READY 1, expected 0"
  [regs_enable_unread]="IRQ_ENABLE bit 3 0, expected 1"
  [regs_irq_without_ready]="irq 0, expected 1"
  [regs_ready_unmasked]="irq 1, expected 0"
  [regs_reserved_bit]="reserved bits set"
  [regs_irq_status_read_only]="response 1, expected 0"
  [regs_frame_in_lost]="IRQ_STATUS after events reads"
)
for bad in "${!regs_messages[@]}"; do
  copy=$(eco_copy "$bad")
  expect "eco-$bad" "${regs_messages[$bad]}" bash "$copy/tests/regs/run.sh"
  rm -rf "$copy"
done

# spare inventory: a spare cell moved in a copy of the base's DEF
awk '!done && /^ *- spare_regs[0-9]+_nand_a / { sub(/\( [0-9]+ /, "( 54 "); done = 1 } { print }' \
  build/flow/jade_final.def > "$work/spare_moved.def"
expect spare-moved "FAIL spare_regs[0-9]+_nand_a changed" \
  python3 scripts/spare_inventory.py "$work/spare_moved.def" --base build/flow/jade_final.def

# ECO wiring: a held net's via moved in a copy of the base's DEF. The changed
# list names another net, which the base's DEF itself stands in for as routed.
awk '/^NETS/ { nets = 1 } nets && !done && /^ *NEW M2 \( [0-9]+ [0-9]+ \) VIA23/ {
  match($0, /\( [0-9]+ /); x = substr($0, RSTART + 2, RLENGTH - 3)
  sub(/\( [0-9]+ /, "( " (x + 48) " "); done = 1 } { print }' build/flow/jade_final.def > "$work/eco_net_moved.def"
awk '/^NETS/ { nets = 1; next } nets && /^ *- / { count++ } nets && count == 2 { print "cells 0"; print $2; exit }' \
  build/flow/jade_final.def > "$work/eco_changed.txt"
expect eco-net-moved "FAIL .*: not changed by the ECO, but its entry differs from the base's" \
  python3 scripts/eco_nets_check.py --base build/flow/jade_final.def --routed build/flow/jade_final.def \
  --changed "$work/eco_changed.txt" "$work/eco_net_moved.def"

printf '%s\n' "${summary[@]}"
if [[ $missed -ne 0 ]]; then
  echo "NEGATIVE FAIL: $missed checks passed a bad input"
  exit 1
fi
echo "NEGATIVE PASS: ${#summary[@]} checks each failed on their bad input"
