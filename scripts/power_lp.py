#!/usr/bin/env python3
"""Power of the level jade_lp by unit and by lever, against the plan made from a run of revision 1.1."""

import argparse
import contextlib
import io
import sys
import tomllib
from pathlib import Path
from types import SimpleNamespace

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_breakdown as breakdown  # noqa: E402
import power_plan as planner  # noqa: E402
from power_breakdown import Failure, PHYSICAL, STANDARD_CELL, list_table, mw  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
TOLERANCE_MW = 0.05
DUTY_TOLERANCE = 0.001

# The plan's own defaults. A difference shows up in the check against its page.
PLAN_GATE_CELL = "ICGx8DC_ASAP7_75t_L"
PLAN_ENABLE_CELL = "OR4x1_ASAP7_75t_L"

CLOCK_ENABLE = {"rclk": "ren_in", "wclk": "wen_in", "clk": "ce_in"}


def fine(value):
    return f"{value * 1e3:.3f}"


def one(value):
    return f"{value:.1f}"


def two(value):
    return f"{value * 1e3:.2f}"


def require(path):
    if not path.is_file():
        raise Failure(f"missing file {path}")
    return path


def limits_of(report):
    return require(ROOT / "signoff" / f"{report.get('name')}.limits.toml")


def layout_hash(report):
    configuration = tomllib.loads(require(ROOT / "signoff" / f"{report.get('name')}.toml").read_text())
    layout = report.get("inputs", {}).get(configuration.get("files", {}).get("def", ""))
    if not layout:
        raise Failure(f"report.json lists no hash for the layout of {report.get('name')}")
    return layout[:16]


# runs

def read_run(folder, name, plan=None):
    """A run's figures, instances, netlist and activity, taken from the plan where it has read them."""
    run = SimpleNamespace(folder=folder, name=name)
    run.report, run.figures = breakdown.read_figures(folder)
    run.stated_mw = breakdown.read_macro_power(limits_of(run.report))
    if plan is not None:
        run.rows, run.netlist, run.activity, run.memory_pins = plan.rows, plan.netlist, plan.activity, plan.memory_pins
    else:
        run.rows = breakdown.read_instances(require(folder / "power" / "instances.tsv"))
        libraries = [require(folder / "power" / file) for file in ("macro0.lib", "macro1.lib")]
        run.memory_pins = planner.read_memory_liberty(libraries)
        run.netlist = breakdown.read_netlist(require(folder / "layout" / "final.v"),
                                             breakdown.read_liberty_pins(libraries))
        run.activity = planner.read_activity(folder / "activity" / "activity.tcl")
    run.core_rate = planner.pin_activity(run.activity, "core_clk")[0]
    period_s = run.report.get("figures", {}).get("period_core_clk_ns", 0.0) * 1e-9
    if not period_s or abs(run.core_rate * period_s / 2 - 1.0) > 1e-3:
        raise Failure(f"{folder}: core_clk toggles {run.core_rate:.6g} times a second, not twice a period")
    return run


def attribute(run):
    """Sums by unit as the per-unit page counts them, and by sign-off's groups."""
    netlist, rows = run.netlist, run.rows
    for name in netlist.index:
        if name not in rows:
            raise Failure(f"{run.folder}: instance {name} of the netlist is not in instances.tsv")
    for name, (cell, *power) in rows.items():
        if name in netlist.index:
            if netlist.cells[netlist.index[name]] != cell:
                raise Failure(f"{run.folder}: {name} is {cell} in instances.tsv but "
                              f"{netlist.cells[netlist.index[name]]} in the netlist")
            continue
        kind = STANDARD_CELL.match(cell)
        if not (kind and PHYSICAL.match(kind.group(1)) and power[3] == 0.0):
            raise Failure(f"{run.folder}: instance {name} ({cell}) of instances.tsv is not in the netlist")

    memories = set(run.memory_pins)
    unit, tree, _, _ = breakdown.attribute(netlist, memories)
    run.units = {}
    run.memories = {}
    run.gates = {}
    run.registers = {}
    run.tree = [len(tree), sum(rows[netlist.names[instance]][4] for instance in tree)]
    run.slvt = [0, 0.0]
    for instance, name in enumerate(netlist.names):
        cell, internal, switching, leakage, total = rows[name]
        if cell in memories:
            run.memories[name] = (cell, internal, switching, leakage, total)
            continue
        label = unit[instance]
        if label is None:
            raise Failure(f"{run.folder}: {name} ({cell}) falls into no unit")
        entry = run.units.setdefault(label, [0, 0.0, 0.0, 0.0, 0.0, 0, 0.0])
        entry[0] += 1
        for column, value in enumerate((internal, switching, leakage, total), start=1):
            entry[column] += value
        if planner.is_gate(cell):
            run.gates[name] = total
            entry[5] += 1
            entry[6] += total
        if planner.is_register(cell):
            run.registers[name] = total
        if cell.endswith("_SL"):
            run.slvt[0] += 1
            run.slvt[1] += leakage

    # against the report
    for cell, *_ in run.memories.values():
        if cell not in run.stated_mw:
            raise Failure(f"{run.folder}: no stated power for the memory cell {cell}")
    run.standard_w = sum(entry[4] for entry in run.units.values())
    run.liberty_w = sum(power[4] for power in run.memories.values())
    run.stated_w = sum(run.stated_mw[power[0]] for power in run.memories.values()) * 1e-3
    leakage_w = sum(entry[3] for entry in run.units.values()) + sum(power[3] for power in run.memories.values())
    checks = [
        ("power_mw", run.standard_w + run.liberty_w + run.stated_w),
        ("macro_power_mw", run.liberty_w + run.stated_w),
        ("sequential_power_mw", sum(run.registers.values())),
        ("clock_power_mw", run.tree[1] + sum(run.gates.values())),
        ("leakage_power_mw", leakage_w),
    ]
    failed = [f"{key} {run.figures[key]:.3f} mW in the report, {value * 1e3:.3f} mW here"
              for key, value in checks if abs(value * 1e3 - run.figures[key]) > TOLERANCE_MW]
    if failed:
        raise Failure(f"{run.folder}: " + "; ".join(failed))


def group_registers(run, label):
    names = [name for name in run.registers if planner.group_of(name) == label]
    slvt = sum(1 for name in names if run.rows[name][0].endswith("_SL"))
    return len(names), slvt, sum(run.registers[name] for name in names)


# plan

def recompute_plan(folder, name, page):
    arguments = SimpleNamespace(run=folder, name=name, limits=ROOT / "signoff" / "jade_lp.limits.toml",
                                gate_cell=PLAN_GATE_CELL, enable_cell=PLAN_ENABLE_CELL)
    plan = planner.load(arguments)
    planner.classify_registers(plan)
    planner.check_gate_model(plan)
    planner.walk_free_tree(plan)
    planner.group_registers(plan)
    planner.plan_memories(plan)
    planner.plan_threshold(plan)
    planner.predict(plan)

    # Only the header may differ, since it names the folder as it was given.
    text = io.StringIO()
    with contextlib.redirect_stdout(text):
        planner.write_page(plan)
    published = require(page).read_text()
    if text.getvalue().splitlines()[1:] != published.splitlines()[1:]:
        raise Failure(f"the plan recomputed from {folder} differs from {page}")
    return plan


def planned_levers(plan):
    texts = {text for text, *_ in plan.prediction}
    levers = []
    for label, idle in planner.IDLE.items():
        if idle.get("planned") and f"{label} gated while idle" in texts:
            entry = plan.table[label]
            share = 1.0 - entry["busy_share"]
            levers.append(SimpleNamespace(label=label, pins=share * entry["clock"], tree=share * entry["tree"],
                                          cost=entry["cost"]))
    return levers


# memories and gates

def memory_rows(run, before, plan, memory_gates):
    predicted = {row["name"]: row["predicted"] for row in plan.memory_rows}
    rows = []
    for name in planner.MEMORIES:
        if name not in run.memories or name not in before.memories:
            raise Failure(f"memory {name} is missing from {run.name} or {before.name}")
        cell = run.memories[name][0]
        pins = run.memory_pins[cell]
        clocks = sorted(pin for pin, (_, clock, _) in pins.items() if clock)
        enables = sorted(pin for pin, (_, clock, bus) in pins.items() if not clock and not bus)
        gates = [gate for gate, memory in memory_gates.items() if memory == name]
        if len(gates) != len(clocks):
            raise Failure(f"{name} has {len(clocks)} clock pins but {len(gates)} new clock gates")
        clock_duty = {}
        clock_w = 0.0
        for pin in clocks:
            rate = planner.pin_activity(run.activity, f"{name}.{pin}")[0]
            clock_duty[pin] = rate / run.core_rate
            clock_w += pins[pin][0] * rate
        enable_duty = {pin: planner.pin_activity(run.activity, f"{name}.{pin}")[1] for pin in enables}
        for pin in clocks:
            if CLOCK_ENABLE.get(pin) not in enable_duty:
                raise Failure(f"{name} ({cell}) has no enable pin for its clock pin {pin}")
        spread = max(abs(clock_duty[pin] - enable_duty[CLOCK_ENABLE[pin]]) for pin in clocks)
        earlier = min(planner.pin_activity(before.activity, f"{name}.{pin}")[0] / before.core_rate for pin in clocks)
        rows.append({"name": name, "clock_duty": clock_duty, "enable_duty": enable_duty, "clock_w": clock_w,
                     "gates_w": sum(run.gates[gate] for gate in gates), "before": before.memories[name][4],
                     "predicted": predicted[name], "now": run.memories[name][4], "spread": spread,
                     "earlier": earlier})
    return rows


def new_gates(run, before):
    """The gates that the run adds, split into memory gates and gates of the planned units."""
    memory_gates = {}
    unit_gates = {}
    for name in sorted(set(run.gates) - set(before.gates)):
        memory = name.split(".")[0] + ".u_macro"
        if memory in planner.MEMORIES:
            memory_gates[name] = memory
        else:
            label = planner.group_of(name)
            if label is None or not planner.IDLE.get(label, {}).get("planned"):
                raise Failure(f"the new clock gate {name} belongs to no lever of the plan")
            unit_gates.setdefault(label, []).append(name)
    removed = set(before.gates) - set(run.gates)
    if removed:
        raise Failure(f"{len(removed)} clock gates of {before.name} are gone, {sorted(removed)[0]} first")
    return memory_gates, unit_gates


def slvt_saving_w(plan, run):
    """Leakage that the remaining SLVT cells would save as their LVT twins, by the plan's Liberty."""
    saving = 0.0
    for name, (cell, *power) in run.rows.items():
        if cell.endswith("_SL") and name in run.netlist.index:
            twin = cell[:-len("_SL")] + "_L"
            ratio = plan.library.leakage_w(twin) / plan.library.leakage_w(cell)
            saving += power[2] * (1.0 - ratio)
    return saving


# page

def section(out, heading):
    out += [heading, "-" * len(heading), ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off run folder of jade_lp")
    parser.add_argument("--name", required=True, help="the run's name, for the page")
    parser.add_argument("--before", type=Path, required=True, help="sign-off run folder of revision 1.1")
    parser.add_argument("--before-name", required=True, help="that run's name")
    parser.add_argument("--plan", type=Path, default=ROOT / "runs" / "power-plan-jade_lp.rst",
                        help="the plan's page, made from the run of revision 1.1")
    arguments = parser.parse_args()

    run = read_run(arguments.run, arguments.name)
    plan = recompute_plan(arguments.before, arguments.before_name, arguments.plan)
    before = read_run(arguments.before, arguments.before_name, plan)
    for key in ("workload_ns", "period_core_clk_ns"):
        ours = run.report.get("figures", {}).get(key)
        theirs = before.report.get("figures", {}).get(key)
        if ours is None or ours != theirs:
            raise Failure(f"{key} is {ours} in {run.name} and {theirs} in {before.name}, so the runs differ")
    attribute(before)
    attribute(run)
    memory_gates, unit_gates = new_gates(run, before)
    memories = memory_rows(run, before, plan, memory_gates)
    levers = planned_levers(plan)
    limit_mw = planner.read_limits(limits_of(run.report))[1]

    out = []
    failing = [name for name, check in run.report["checks"].items() if check.get("status") == "fail"]
    verdict = run.report.get("verdict")
    if failing:
        verdict += f" on {', '.join(failing)}"
    out.append(f".. Generated by scripts/power_lp.py from the sign-off run {run.name} of {run.report.get('name')} "
               f"({run.folder}, signoff {run.report.get('version')}, verdict {verdict}, layout DEF sha256 "
               f"{layout_hash(run.report)}) and the run {before.name} of {before.report.get('name')} "
               f"({before.folder}, verdict {before.report.get('verdict')}). Do not edit.")
    out.append("")
    title = "Power of jade_lp by unit"
    out += [title, "=" * len(title), ""]
    power_mw = run.figures["power_mw"]
    before_mw = before.figures["power_mw"]
    out.append(f"The level jade_lp is revision 1.1 with a clock gate on every memory clock pin, idle gates on the "
               f"covariance lanes and the output unit core, and SLVT cells swapped to LVT after routing. On the "
               f"workload run ({run.report['figures']['workload_ns']:,.0f} ns at SS) sign-off gives "
               f"{power_mw:.1f} mW for "
               f"{run.name}, against {before_mw:.1f} mW for revision 1.1 in {before.name} and the level's limit "
               f"of {limit_mw:.1f} mW. The memories' power rests on their abstract Liberty, so every memory "
               f"figure here is an estimate.")
    if failing and "power" not in failing:
        out[-1] += f" The run's verdict FAIL comes from the {', '.join(failing)} check, and its power check passes."
    out.append("")

    # units
    section(out, "Standard cells")
    header = ["Unit", "Cells", "Clock gates", "Gates (mW)", "Internal (mW)", "Switching (mW)", "Leakage (mW)",
              "Total (mW)", f"{before.name} (mW)"]
    table = []
    for label in sorted(set(run.units) | set(before.units), key=breakdown.unit_order):
        entry = run.units.get(label, [0, 0.0, 0.0, 0.0, 0.0, 0, 0.0])
        earlier = before.units.get(label)
        table.append([label, f"{entry[0]:,}", f"{entry[5]:,}" if entry[5] else "", fine(entry[6]) if entry[5] else ""]
                     + [mw(value) for value in entry[1:5]] + [mw(earlier[4]) if earlier else ""])
    sums = [sum(entry[column] for entry in run.units.values()) for column in range(7)]
    table.append(["standard cells in all", f"{sums[0]:,}", f"{sums[5]:,}", fine(sums[6])]
                 + [mw(value) for value in sums[1:5]] + [mw(before.standard_w)])
    out += list_table("Standard-cell power at SS by unit", header, table, [26, 8, 7, 8, 9, 9, 9, 9, 9])
    memory_gate_w = sum(run.gates[gate] for gate in memory_gates)
    parts = [f"{len(memory_gates)} memory clock gates ({fine(memory_gate_w)} mW) in the bank and input buffer "
             f"wrappers"]
    for label, names in sorted(unit_gates.items()):
        parts.append(f"{len(names)} gates ({fine(sum(run.gates[name] for name in names))} mW) in the {label}")
    added = len(memory_gates) + sum(len(names) for names in unit_gates.values())
    out.append(f"Cells are counted with their units as on the page JADE power by unit (section Standard cells). "
               f"Clock gates keep their hierarchical names, so each is counted with the unit that holds it. The "
               f"{added} gates that jade_lp adds are {', '.join(parts[:-1])} and {parts[-1]}. The clock tree row "
               f"holds the {run.tree[0]:,} flat buffers and inverters met walking back from the clock pins "
               f"({before.tree[0]:,} in {before.name}). With the {len(run.gates)} gates they make up the report's "
               f"clock_power_mw ({run.figures['clock_power_mw']:.2f} mW).")
    out.append("")

    # memories
    section(out, "Memories")
    header = ["Memory", "Clock pins, duty of core_clk (%)", "Enable pins, duty (%)", "Clock gates (mW)",
              f"{before.name} (mW)", "Plan (mW)", f"{run.name} (mW)"]
    table = []
    for row in memories:
        table.append([f"``{row['name']}``",
                      ", ".join(f"{pin} {value * 100:.1f}" for pin, value in row["clock_duty"].items()),
                      ", ".join(f"{pin} {value * 100:.1f}" for pin, value in row["enable_duty"].items()),
                      fine(row["gates_w"]), mw(row["before"]), mw(row["predicted"]), mw(row["now"])])
    table.append(["memories in all", "", "", fine(memory_gate_w), mw(before.liberty_w),
                  mw(sum(row["predicted"] for row in memories)), mw(run.liberty_w)])
    out += list_table("Memory power at SS (Liberty part)", header, table, [20, 18, 22, 10, 10, 10, 10])
    clock_w = sum(row["clock_w"] for row in memories)
    energies = {round(energy * 1e12, 3) for pins in run.memory_pins.values() for energy, clock, _ in pins.values()
                if clock}
    edge = f" at {energies.pop():.3f} pJ per edge" if len(energies) == 1 else ""
    spread = max(row["spread"] for row in memories)
    pairs = [f"{pin} with {enable}" for pin, enable in CLOCK_ENABLE.items()]
    slowest = min(row["earlier"] for row in memories)
    full = "ran at the full rate" if slowest > 1.0 - DUTY_TOLERANCE else f"ran at {slowest * 100:.1f}% or more"
    match = "matches" if spread < DUTY_TOLERANCE else f"differs by up to {spread * 100:.1f} points from"
    out.append(f"A clock pin's duty is its toggle rate over that of core_clk. In {before.name} every memory clock "
               f"pin {full}. A gated pin toggles only in the cycles in which its enable is high. Its "
               f"duty now {match} "
               f"that of its enable ({', '.join(pairs[:-1])} and {pairs[-1]}). "
               f"The memory power is the Liberty part in instances.tsv. Of the {mw(run.liberty_w)} mW, "
               f"{mw(clock_w)} mW is clock-pin energy{edge}. Sign-off also adds the stated "
               f"power ({run.stated_w * 1e3:.1f} mW in all) whatever the activity, in both runs.")
    out.append("")

    # plan
    section(out, "Against the plan")
    pins_w = sum(lever.pins for lever in levers)
    tree_w = sum(lever.tree for lever in levers)
    cost_w = sum(lever.cost for lever in levers)
    swap_w = plan.swap["free"][2]
    planned_clock = before.figures["clock_power_mw"] * 1e-3 - tree_w + cost_w - plan.removed_w + plan.added_w
    final_mw = plan.prediction[-1][2]
    out.append(f"The page Power plan for jade_lp (section Prediction) predicted {final_mw:.1f} mW from "
               f"{before.name}. Its figures are recomputed here from the same run and match that page. Each of its "
               f"savings falls in one of sign-off's groups: the memory gating in the memories' Liberty part, the "
               f"unit gates' idle share in the registers' clock pins (sequential) and in the tree's buffers "
               f"(clock), and the gates' own power in the clock group.")
    out.append("")
    header = ["Part", f"{before.name} (mW)", "Plan (mW)", f"{run.name} (mW)"]
    rows = [
        ["memories, Liberty", mw(before.liberty_w), mw(sum(row["predicted"] for row in memories)),
         mw(run.liberty_w)],
        ["memories, stated power", mw(before.stated_w), mw(before.stated_w), mw(run.stated_w)],
        ["standard cells, sequential", one(before.figures["sequential_power_mw"]),
         one(before.figures["sequential_power_mw"] - pins_w * 1e3), one(run.figures["sequential_power_mw"])],
        ["standard cells, clock", one(before.figures["clock_power_mw"]), mw(planned_clock),
         one(run.figures["clock_power_mw"])],
        ["standard cells, combinational", one(before.figures["combinational_power_mw"]),
         one(before.figures["combinational_power_mw"]), one(run.figures["combinational_power_mw"])],
        ["block", one(before_mw), one(final_mw), one(power_mw)],
        ["leakage, within the rows above", one(before.figures["leakage_power_mw"]),
         one(before.figures["leakage_power_mw"] - swap_w * 1e3), one(run.figures["leakage_power_mw"])],
    ]
    out += list_table("Power at SS by sign-off's groups", header, rows, [40, 20, 20, 20])
    out.append(f"The plan's saving from the Vt swap ({fine(swap_w)} mW) shows only in the leakage and block rows, "
               f"since the plan does not say which groups its cells fall in.")
    out.append("")

    header = ["Lever", "Compared", f"{before.name} (mW)", "Plan (mW)", f"{run.name} (mW)"]
    rows = [["memory clocks gated by their enables", "memories, Liberty part", mw(before.liberty_w),
             mw(sum(row["predicted"] for row in memories)), mw(run.liberty_w)],
            [f"{plan.memory_gates} memory clock gates in place of {plan.buffers} clock buffers",
             "buffers, then gates", fine(plan.removed_w), fine(plan.added_w), fine(memory_gate_w)]]
    counts = []
    for lever in levers:
        count, slvt, earlier = group_registers(before, lever.label)
        count_now, slvt_now, now = group_registers(run, lever.label)
        counts.append(f"{slvt} and {slvt_now} in the {lever.label}")
        gates = unit_gates.get(lever.label, [])
        rows.append([f"{lever.label} gated while idle", f"registers ({count:,}, then {count_now:,})", two(earlier),
                     two(earlier - lever.pins), two(now)])
        rows.append(["", f"its gates ({len(gates)} built)", "", fine(lever.cost),
                     fine(sum(run.gates[name] for name in gates))])
    rows.append(["SLVT cells swapped to LVT", "SLVT cells' leakage", two(before.slvt[1]),
                 two(before.slvt[1] - swap_w), two(run.slvt[1])])
    out += list_table("Power at SS lever by lever", header, rows, [30, 22, 16, 16, 16])
    lane_tree = " and ".join(f"{fine(lever.tree)} mW for the {lever.label}" for lever in levers)
    out.append(f"The memory gating is measured on its own, since a memory's Liberty power comes from its own pins. "
               f"The registers behind the unit gates hardly change between the runs in count or in threshold "
               f"voltage (SLVT flops {' and '.join(counts)}), so their change is measured too. "
               f"The rest of those levers cannot be separated. The plan also counted the tree's share below each "
               f"unit gate ({lane_tree}) and the {plan.buffers} buffers that fed the memories. The clock tree was "
               f"built afresh ({run.tree[0]:,} cells against {before.tree[0]:,}), so neither can be found in it. "
               f"Taken whole, the clock group moved from "
               f"{before.figures['clock_power_mw']:.2f} to {run.figures['clock_power_mw']:.2f} mW, where the plan "
               f"expected {planned_clock * 1e3:.2f} mW. The plan's gate figures include the load of each gate's "
               f"clock pin on the tree, which sign-off counts with the buffer that drives it.")
    out.append("")
    out.append(f"The Vt swap cannot be separated either. jade_lp was synthesized afresh, and the run has no power "
               f"of the layout before the swap, so the swap's share of the fall from {before.slvt[0]:,} SLVT cells "
               f"to {run.slvt[0]:,} is unknown. The combinational group fell by "
               f"{before.figures['combinational_power_mw'] - run.figures['combinational_power_mw']:.1f} mW, which "
               f"the plan did not predict. It comes from the new synthesis and layout and is not split further.")
    out.append("")

    # what is left
    section(out, "What is left")
    macro_share = run.figures["macro_power_mw"] / power_mw
    engines = [label for label in run.units if label.startswith("engine ")]
    engines_w = sum(run.units[label][4] for label in engines)
    engine_levers = sorted((label, plan.table[label]["saving"] - plan.table[label]["cost"])
                           for label in plan.table if label.startswith("engine ") and plan.table[label]["busy"])
    engine_text = " and ".join(f"{mw(value)} mW for {label}" for label, value in engine_levers)
    clock_group = run.figures["clock_power_mw"]
    bank_duty = max(value for row in memories for value in row["enable_duty"].values())
    out.append(f"The memories draw {run.figures['macro_power_mw']:.1f} of the {power_mw:.1f} mW "
               f"({macro_share:.0%}). The stated {run.stated_w * 1e3:.1f} mW is the specification's assumption "
               f"for static IR drop, which sign-off adds whatever the activity. No change to the design reaches it. "
               f"The Liberty part ({mw(run.liberty_w)} mW) is now {clock_w / run.liberty_w:.0%} clock-pin energy "
               f"in cycles with an access, and the banks are read and written in up to {bank_duty:.0%} of the "
               f"cycles, so it falls only with fewer accesses.")
    out.append("")
    out.append(f"The standard cells draw {run.standard_w * 1e3:.1f} mW, of which the two engines take "
               f"{engines_w * 1e3:.1f} mW and the clock tree with its gates {clock_group:.1f} mW. The next lever "
               f"by size is a gate on each engine's registers on the free clock, which the plan's table puts at "
               f"{engine_text} at best. The clock tree is the other place to look, since the plan expected "
               f"{fine(tree_w)} mW from the tree below the unit gates and the clock group rose by "
               f"{clock_group - before.figures['clock_power_mw']:.2f} mW instead. The remaining "
               f"{run.slvt[0]:,} SLVT cells leak {mw(run.slvt[1])} mW and would save at most "
               f"{mw(slvt_saving_w(plan, run))} mW as LVT, but the swap after routing keeps a cell as SLVT where "
               f"the change would cost setup slack below its margin or where it is in the clock network. The block "
               f"is {limit_mw - power_mw:.1f} mW under its limit.")
    out.append("")
    print("\n".join(out), end="")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL {failure}", file=sys.stderr)
        sys.exit(1)
