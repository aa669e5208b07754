#!/usr/bin/env python3
"""Power of the JADE block by unit, from a sign-off run's own power report."""

import argparse
import json
import math
import re
import sys
import time
import tomllib
from collections import Counter
from pathlib import Path

TOLERANCE_MW = 0.05
ROW_TOLERANCE_W = 1e-12

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF|ICG)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV|CKBUF|HB\d)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
TIE = re.compile(r"^TIE(HI|LO)")
STANDARD_CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL|SRAM)$")
CLOCK_TREE_NAME = re.compile(r"^(clkbuf|clkload|clknet|cts_)")
HOLD_NAME = re.compile(r"^hold\d+$")

UNITS = [
    (re.compile(r"^engines\[(\d+)\]\."), "engine {}"),
    (re.compile(r"^u_cov\."), "covariance unit"),
    (re.compile(r"^u_out\."), "output unit"),
    (re.compile(r"^u_stream_in\."), "input stream"),
    (re.compile(r"^u_regs\."), "register block"),
    (re.compile(r"^u_inbuf\d+\."), "input buffers (wrapper logic)"),
    (re.compile(r"^u_bank\d+\."), "accumulator banks (wrapper logic)"),
    (re.compile(r"^u_(core|fabric)_reset_sync\."), "reset synchronisers"),
]
CLOCK_TREE = "clock tree"
PORTS = "ports (cells that reach only output ports)"
OTHER = "other (cells that reach nothing)"
FIXED_ORDER = [
    "covariance unit", "output unit", "input stream", "register block",
    "input buffers (wrapper logic)", "accumulator banks (wrapper logic)",
    "reset synchronisers", CLOCK_TREE, PORTS, OTHER,
]


class Failure(Exception):
    pass


def unit_of_name(name):
    for pattern, label in UNITS:
        match = pattern.match(name)
        if match:
            return label.format(*match.groups())
    return None


def unit_order(label):
    engine = re.match(r"^engine (\d+)$", label)
    if engine:
        return (0, int(engine.group(1)))
    return (1, FIXED_ORDER.index(label))


# run inputs

def read_figures(run):
    path = run / "report.json"
    if not path.is_file():
        raise Failure(f"missing file {path}")
    report = json.loads(path.read_text())
    try:
        figures = report["checks"]["power"]["figures"]
    except (KeyError, TypeError):
        raise Failure(f"{path} has no checks.power.figures")
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
              "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    values = {}
    for key in wanted:
        entry = figures.get(key)
        value = entry.get("value") if isinstance(entry, dict) else None
        if not isinstance(value, (int, float)):
            raise Failure(f"{path} has no figure checks.power.figures.{key}")
        values[key] = float(value)
    return report, values


def read_macro_power(path):
    if not path.is_file():
        raise Failure(f"missing file {path}")
    limits = tomllib.loads(path.read_text())
    stated = limits.get("power", {}).get("macro_mw")
    if not isinstance(stated, dict) or not stated:
        raise Failure(f"{path} has no [power] macro_mw")
    return {cell: float(value) for cell, value in stated.items()}


def read_instances(path):
    if not path.is_file():
        raise Failure(f"missing file {path}")
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in columns if column not in header]
        if missing:
            raise Failure(f"{path} lacks the column(s) {', '.join(missing)}")
        index = [header.index(column) for column in columns]
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path}:{number}: cannot parse line: {line.strip()!r}")
            name, cell, *numbers = [fields[i] for i in index]
            try:
                internal, switching, leakage, total = [float(value) for value in numbers]
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse line: {line.strip()!r}")
            if not all(math.isfinite(value) and value >= 0 for value in (internal, switching, leakage, total)):
                raise Failure(f"{path}:{number}: negative or undefined power for {name}")
            if abs(internal + switching + leakage - total) > ROW_TOLERANCE_W + 1e-6 * total:
                raise Failure(f"{path}:{number}: {name} total_w {total:.6g} is not the sum of its parts "
                              f"{internal + switching + leakage:.6g}")
            if name in rows:
                raise Failure(f"{path}:{number}: instance {name} listed twice")
            rows[name] = (cell, internal, switching, leakage, total)
    if not rows:
        raise Failure(f"{path} lists no instances")
    return rows


def read_liberty_pins(paths):
    """Pin directions and clock pins of the memories' own Liberty files."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in path.read_text().splitlines():
            match = re.match(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = cells.setdefault(match.group(1), {"outputs": set(), "clocks": set()})
                continue
            match = re.match(r"^\s*(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match and cell is not None:
                pin = match.group(2)
                continue
            if cell is None or pin is None:
                continue
            if re.match(r"^\s*direction\s*:\s*\"?output", line):
                cell["outputs"].add(pin)
            elif re.match(r"^\s*clock\s*:\s*\"?true", line):
                cell["clocks"].add(pin)
    return cells


# netlist

class Netlist:
    def __init__(self):
        self.names = []
        self.cells = []
        self.index = {}
        self.inputs = []
        self.outputs = []
        self.clock_inputs = []
        self.net_ids = {}
        self.driver = []
        self.loads = []
        self.input_ports = set()
        self.output_ports = set()
        self.port_names = {}

    def net(self, name):
        number = self.net_ids.get(name)
        if number is None:
            number = len(self.driver)
            self.net_ids[name] = number
            self.driver.append(None)
            self.loads.append([])
        return number


IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(" + IDENTIFIER + r")\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][\w$]*)\s*\(\s*((?:\\\S+\s*|[^()\\])*?)\s*\)", re.S)
NET_BIT = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)$")
CONSTANT = re.compile(r"^\d*'[bdhBDH][0-9a-fA-FxXzZ_]+$")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+\[", "[", name)


def split_bits(text, where):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise Failure(f"{where}: cannot parse connection {text!r}")
        parts = [part.strip() for part in text[1:-1].split(",")]
    else:
        parts = [text]
    bits = []
    for part in parts:
        if CONSTANT.match(part):
            bits.append(None)
        elif NET_BIT.match(part):
            bits.append(clean(part))
        else:
            raise Failure(f"{where}: cannot parse connection {part!r}")
    return bits


def read_netlist(path, liberty):
    if not path.is_file():
        raise Failure(f"missing file {path}")
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    netlist = Netlist()
    statements = text.split(";")
    modules = 0
    for number, statement in enumerate(statements):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        where = f"{path}: statement {number + 1}"
        if statement.startswith("module"):
            modules += 1
            if modules > 1:
                raise Failure(f"{where}: the netlist is not flat (second module)")
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, high, low, names = declaration.groups()
            if kind == "wire":
                continue
            if kind == "inout":
                raise Failure(f"{where}: inout ports are not handled")
            for name in names.split(","):
                name = clean(name)
                if not re.match(r"^[\w$.\[\]]+$", name):
                    raise Failure(f"{where}: cannot parse port {name!r}")
                if high is None:
                    bits = [name]
                else:
                    step = 1 if int(low) >= int(high) else -1
                    bits = [f"{name}[{i}]" for i in range(int(high), int(low) + step, step)]
                for bit in bits:
                    net = netlist.net(bit)
                    netlist.port_names[net] = bit
                    if kind == "input":
                        netlist.input_ports.add(net)
                        netlist.driver[net] = -1
                    else:
                        netlist.output_ports.add(net)
            continue
        if statement.startswith("assign"):
            raise Failure(f"{where}: assign statements are not handled: {statement[:80]!r}")
        match = INSTANCE.match(statement)
        if not match:
            raise Failure(f"{where}: cannot parse {statement[:80]!r}")
        cell, name, body = match.group(1), clean(match.group(2)), match.group(3)
        if name in netlist.index:
            raise Failure(f"{where}: instance {name} defined twice")
        macro = liberty.get(cell)
        if macro is None and not STANDARD_CELL.match(cell):
            raise Failure(f"{where}: cell {cell} is neither a standard cell nor a memory with Liberty")
        instance = len(netlist.names)
        netlist.names.append(name)
        netlist.cells.append(cell)
        netlist.index[name] = instance
        inputs, outputs, clocks = [], [], []
        consumed = 0
        for connection in CONNECTION.finditer(body):
            if body[consumed:connection.start()].strip(" \t\n,"):
                raise Failure(f"{where}: cannot parse {body[consumed:connection.start()][:80]!r}")
            consumed = connection.end()
            pin = connection.group(1)
            if macro is not None:
                output = pin in macro["outputs"]
                clock = pin in macro["clocks"]
            else:
                output = pin in OUTPUT_PINS
                clock = pin == "CLK" and SEQUENTIAL.match(cell) is not None
            for bit in split_bits(connection.group(2), where):
                if bit is None:
                    continue
                net = netlist.net(bit)
                if output:
                    if netlist.driver[net] is not None:
                        raise Failure(f"{where}: net {bit} has more than one driver")
                    netlist.driver[net] = instance
                    outputs.append(net)
                else:
                    netlist.loads[net].append(instance)
                    inputs.append(net)
                    if clock:
                        clocks.append(net)
        if body[consumed:].strip(" \t\n,"):
            raise Failure(f"{where}: cannot parse {body[consumed:][:80]!r}")
        netlist.inputs.append(inputs)
        netlist.outputs.append(outputs)
        netlist.clock_inputs.append(clocks)
    if modules != 1:
        raise Failure(f"{path}: no module found")

    return netlist


# attribution

def clock_tree(netlist, flat):
    """Flat cells met walking back from every clock pin through buffers, inverters and clock gates."""
    tree = set()
    seen = set()
    pending = [net for nets in netlist.clock_inputs for net in nets]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver[net]
        if driver is None or driver < 0:
            continue
        cell = STANDARD_CELL.match(netlist.cells[driver])
        if cell is None:
            continue
        base = cell.group(1)
        if CLOCK_GATE.match(base):
            if flat[driver]:
                tree.add(driver)
            pending.extend(netlist.clock_inputs[driver])
        elif CLOCK_BUFFER.match(base) and len(netlist.inputs[driver]) == 1:
            if flat[driver]:
                tree.add(driver)
            pending.extend(netlist.inputs[driver])
    for instance, name in enumerate(netlist.names):
        if flat[instance] and CLOCK_TREE_NAME.match(name):
            tree.add(instance)
    return tree


def cones(start, neighbours, named, skip):
    """Named cells reached from each flat cell through other flat cells, with a flag for ports."""
    result = {}
    empty = (frozenset(), False)
    for root in start:
        if root in result:
            continue
        stack = [(root, iter(neighbours(root)))]
        result[root] = None
        while stack:
            instance, successors = stack[-1]
            advanced = False
            for other in successors:
                if other < 0 or named[other] or skip(other) or other in result:
                    continue
                result[other] = None
                stack.append((other, iter(neighbours(other))))
                advanced = True
                break
            if advanced:
                continue
            stack.pop()
            parts = []
            port = False
            direct = set()
            for other in neighbours(instance):
                if other < 0:
                    port = True
                elif named[other]:
                    direct.add(other)
                elif skip(other):
                    continue
                else:
                    below = result.get(other) or empty
                    if below[0]:
                        parts.append(below[0])
                    port = port or below[1]
            if direct:
                parts.append(frozenset(direct))
            if not parts:
                reached = frozenset()
            elif len(parts) == 1:
                reached = parts[0]
            else:
                reached = frozenset().union(*parts)
            result[instance] = (reached, port)
    return result


def vote(reached, unit):
    if not reached:
        return None
    counts = Counter(unit[other] for other in reached)
    return min(counts, key=lambda label: (-counts[label], unit_order(label)))


def attribute(netlist, memories):
    count = len(netlist.names)
    unit = [None] * count
    named = [False] * count
    for instance, name in enumerate(netlist.names):
        label = unit_of_name(name)
        if label is None and "." in name:
            raise Failure(f"instance {name} ({netlist.cells[instance]}) belongs to no unit")
        if netlist.cells[instance] in memories and label is None:
            raise Failure(f"memory {name} sits in no wrapper")
        unit[instance] = label
        named[instance] = label is not None
    flat = [not value for value in named]

    tree = clock_tree(netlist, flat)
    for instance in tree:
        unit[instance] = CLOCK_TREE
    in_tree = tree.__contains__

    def fanout(instance):
        for net in netlist.outputs[instance]:
            if net in netlist.output_ports:
                yield -1
            yield from netlist.loads[net]

    def fanin(instance):
        for net in netlist.inputs[instance]:
            driver = netlist.driver[net]
            if driver is not None:
                yield driver

    rest = [instance for instance in range(count) if flat[instance] and instance not in tree]
    forward = cones(rest, fanout, named, in_tree)
    to_ports = set()
    spread = {}
    memory_only = []
    for instance in rest:
        reached, port = forward[instance]
        label = vote(reached, unit)
        if label is None:
            if port:
                to_ports.add(instance)
            continue
        unit[instance] = label
        units = {unit[other] for other in reached}
        if len(units) > 1:
            spread[instance] = len(units)
        if all(netlist.cells[other] in memories for other in reached):
            memory_only.append(instance)

    # cells that reach no register or memory go with their drivers
    undecided = [instance for instance in rest if unit[instance] is None]
    backward = cones(undecided + memory_only, fanin, named, in_tree)
    for instance in undecided:
        label = vote(backward[instance][0], unit)
        if label is None:
            label = PORTS if instance in to_ports else OTHER
        unit[instance] = label
    drivers = {instance: vote(backward[instance][0], unit) for instance in memory_only}
    return unit, tree, spread, drivers


def source(netlist, instance):
    """The input port that a chain of flat single-input cells starts from, if any."""
    seen = set()
    while instance not in seen:
        seen.add(instance)
        inputs = netlist.inputs[instance]
        if len(inputs) != 1:
            return None
        driver = netlist.driver[inputs[0]]
        if driver is None:
            return None
        if driver < 0:
            return netlist.port_names[inputs[0]]
        if unit_of_name(netlist.names[driver]) is not None:
            return None
        instance = driver
    return None


# report

def mw(value):
    value *= 1e3
    if abs(value) < 1.0:
        return f"{value:.2f}"
    return f"{value:.1f}"


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    lines.append("")
    return lines


def close(value, expected):
    return abs(value - expected) <= TOLERANCE_MW


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off run folder")
    parser.add_argument("--limits", type=Path, help="limits file (default: signoff/NAME.limits.toml)")
    arguments = parser.parse_args()
    started = time.monotonic()
    run = arguments.run

    report, figures = read_figures(run)
    limits = arguments.limits or Path(__file__).resolve().parent.parent / "signoff" / f"{report.get('name', 'jade')}.limits.toml"
    stated_mw = read_macro_power(limits)
    rows = read_instances(run / "power" / "instances.tsv")
    libraries = sorted((run / "power").glob("*.lib"))
    liberty = read_liberty_pins(libraries)
    for cell in stated_mw:
        if cell not in liberty:
            raise Failure(f"no Liberty in {run / 'power'} for the memory {cell}")
    netlist = read_netlist(run / "layout" / "final.v", liberty)

    # instances against netlist
    physical = []
    for name, (cell, *power) in rows.items():
        if name in netlist.index:
            if netlist.cells[netlist.index[name]] != cell:
                raise Failure(f"{name} is {cell} in instances.tsv but {netlist.cells[netlist.index[name]]} in the netlist")
            continue
        base = STANDARD_CELL.match(cell)
        if base and PHYSICAL.match(base.group(1)):
            if power[3] != 0.0:
                raise Failure(f"physical-only cell {name} ({cell}) has power {power[3]:.3g} W")
            physical.append(name)
            continue
        raise Failure(f"instance {name} ({cell}) of instances.tsv is not in the netlist")
    for name in netlist.index:
        if name not in rows:
            raise Failure(f"instance {name} of the netlist is not in instances.tsv")
    for net, loads in enumerate(netlist.loads):
        if loads and netlist.driver[net] is None:
            name = next(key for key, value in netlist.net_ids.items() if value == net)
            raise Failure(f"net {name} has loads but no driver")

    memories = set(liberty)
    unit, tree, spread, drivers = attribute(netlist, memories)

    # sums by unit
    def zero():
        return [0, 0.0, 0.0, 0.0, 0.0]

    def add(group, power):
        group[0] += 1
        for column in range(4):
            group[column + 1] += power[column]

    by_unit = {}
    by_memory = {}
    standard = zero()
    holds = zero()
    gates = zero()
    ties = zero()
    shared = zero()
    shared_sources = Counter()
    memory_fed = {}
    flat_cells = 0
    for instance, name in enumerate(netlist.names):
        cell, *power = rows[name]
        if cell in memories:
            by_memory.setdefault(cell, []).append((name, power))
            continue
        label = unit[instance]
        if label is None:
            raise Failure(f"{name} ({cell}) falls into no unit")
        add(by_unit.setdefault(label, zero()), power)
        add(standard, power)
        base = STANDARD_CELL.match(cell).group(1)
        if unit_of_name(name) is None and label != CLOCK_TREE:
            flat_cells += 1
        if HOLD_NAME.match(name):
            add(holds, power)
        if CLOCK_GATE.match(base):
            add(gates, power)
        if TIE.match(base):
            add(ties, power)
        if spread.get(instance, 0) >= 3:
            add(shared, power)
            shared_sources[source(netlist, instance) or "internal nets"] += 1
        if instance in drivers:
            add(memory_fed.setdefault((label, drivers[instance]), zero()), power)
    clock_tree_power = by_unit.get(CLOCK_TREE, zero())

    memory_power = zero()
    for entries in by_memory.values():
        for _, power in entries:
            add(memory_power, power)
    stated_w = {cell: stated_mw.get(cell, 0.0) * 1e-3 for cell in by_memory}
    stated_total_w = sum(stated_w[cell] * len(entries) for cell, entries in by_memory.items())

    # against the report
    block_w = standard[4] + memory_power[4] + stated_total_w
    checks = [
        ("power_mw", block_w, figures["power_mw"]),
        ("internal_power_mw", standard[1] + memory_power[1], figures["internal_power_mw"]),
        ("switching_power_mw", standard[2] + memory_power[2], figures["switching_power_mw"]),
        ("leakage_power_mw", standard[3] + memory_power[3], figures["leakage_power_mw"]),
        ("macro_power_mw", memory_power[4] + stated_total_w, figures["macro_power_mw"]),
        ("clock_power_mw against clock tree and clock gates", clock_tree_power[4] + gates[4],
         figures["clock_power_mw"]),
        ("clock, sequential and combinational against standard cells", standard[4],
         figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"]),
        ("units against standard cells", sum(values[4] for values in by_unit.values()), standard[4] * 1e3),
    ]
    failed = [f"{key}: {expected:.3f} mW in the report, {value * 1e3:.3f} mW here"
              for key, value, expected in checks if not close(value * 1e3, expected)]
    if failed:
        raise Failure("; ".join(failed))

    # tables
    out = [f".. Generated by scripts/power_breakdown.py from the sign-off run {run} "
           f"(signoff {report.get('version', '?')}, verdict {report.get('verdict', '?')}). Do not edit.", ""]
    title = "JADE power by unit"
    out += [title, "=" * len(title), ""]
    power_text = next((item.get("text", "") for item in report["checks"]["power"].get("items", [])
                       if item.get("name") == "total"), "")
    summary = power_text or f"{figures['power_mw']:.1f} mW"
    out.append(f"Sign-off's power check gives {summary}. This page splits the standard cells' share by unit "
               f"through the final netlist and shows the memories apart.")
    out.append("")

    heading = "Standard cells"
    out += [heading, "-" * len(heading), ""]
    header = ["Unit", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"]
    labels = set(by_unit) | {CLOCK_TREE, OTHER} | {label for _, label in UNITS if "{" not in label}
    table = []
    for label in sorted(labels, key=unit_order):
        values = by_unit.get(label, zero())
        table.append([label, str(values[0])] + [mw(value) for value in values[1:]])
    table.append(["standard cells in all", str(standard[0])] + [mw(value) for value in standard[1:]])
    out += list_table("Standard-cell power at SS by unit", header, table, [34, 10, 14, 14, 14, 14])

    out.append(f"Registers, clock gates and the wrappers' own cells keep their hierarchical names and go with "
               f"their unit. The other {flat_cells} cells are flat. Each of them is counted with the unit that "
               f"holds most of the registers and memories that its output reaches through other flat cells. "
               f"A flat cell that reaches no register or memory goes with the unit that drives it.")
    out.append("")
    out.append(f"The clock tree row holds the {len(tree)} flat buffers and inverters found by walking back from "
               f"every clock pin. The {gates[0]} clock gates ({mw(gates[4])} mW) are counted with their units. "
               f"Together they make up the report's clock group "
               f"({mw((clock_tree_power[4] + gates[4]))} mW against clock_power_mw "
               f"{figures['clock_power_mw']:.2f}).")
    out.append("")
    sources = ", ".join(f"{count} on {name}" for name, count in
                        sorted(shared_sources.items(), key=lambda item: (item[0] == "internal nets", -item[1])))
    out.append(f"The {holds[0]} hold buffers draw {mw(holds[4])} mW and stay with their units. "
               f"{shared[0]} flat cells reach registers or memories of three or more units ({sources}). "
               f"They draw {mw(shared[4])} mW and are counted with the unit that holds most of their loads.")
    out.append("")
    if memory_fed:
        out.append("Some flat cells reach only memory inputs (write data, addresses and enables). The wrappers "
                   "have no logic in front of the macros, so these cells are in effect part of the unit that "
                   "drives them. The rule above still counts them with the wrapper.")
        out.append("")
        header = ["Row", "Driven mainly from", "Cells", "Total (mW)"]
        table = [[label, driver or "ports", str(values[0]), mw(values[4])]
                 for (label, driver), values in sorted(memory_fed.items(),
                                                       key=lambda item: (unit_order(item[0][0]), -item[1][4]))]
        out += list_table("Flat cells that reach only memory inputs", header, table, [34, 24, 10, 14])
    others = by_unit.get(OTHER, zero())
    other_ties = sum(1 for instance, label in enumerate(unit)
                     if label == OTHER and TIE.match(STANDARD_CELL.match(netlist.cells[instance]).group(1)))
    out.append(f"The other row holds {others[0]} cells that drive nothing and are driven by no unit "
               f"({other_ties} of them tie cells). The {ties[0]} tie cells draw {ties[4] * 1e9:.1f} nW in all "
               f"and are counted like logic cells. The {len(physical)} fill, tap and decap cells draw no power "
               f"and are left out.")
    out.append("")

    heading = "Memories"
    out += [heading, "-" * len(heading), ""]
    header = ["Memory", "Instances", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"]
    table = []
    for cell in sorted(by_memory):
        entries = sorted(by_memory[cell])
        sums = [sum(power[column] for _, power in entries) for column in range(4)]
        for name, power in entries:
            table.append([f"``{name}`` ({cell}), Liberty", "1"] + [mw(value) for value in power])
        table.append([f"{cell}, Liberty, in all", str(len(entries))] + [mw(value) for value in sums])
    table.append(["memories, Liberty, in all", str(memory_power[0])] + [mw(value) for value in memory_power[1:]])
    for cell in sorted(by_memory):
        count = len(by_memory[cell])
        table.append([f"{cell}, stated power (limits, {stated_mw.get(cell, 0.0):.1f} mW per instance)",
                      str(count), "", "", "", mw(stated_w[cell] * count)])
    table.append(["memories, stated power, in all", str(memory_power[0]), "", "", "", mw(stated_total_w)])
    table.append(["memories in all", str(memory_power[0]), "", "", "", mw(memory_power[4] + stated_total_w)])
    out += list_table("Memory power at SS", header, table, [46, 10, 11, 11, 11, 11])
    out.append("The Liberty power comes from the memories' abstract models, so it is an estimate. "
               "The stated power is the specification's assumption for static IR drop. "
               "Sign-off adds it to each memory on top of the Liberty power, and the sum is the report's "
               f"macro_power_mw ({figures['macro_power_mw']:.1f} mW).")
    out.append("")

    heading = "Block total"
    out += [heading, "-" * len(heading), ""]
    header = ["Part", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"]
    table = [
        ["standard cells"] + [mw(value) for value in standard[1:]],
        ["memories, Liberty"] + [mw(value) for value in memory_power[1:]],
        ["memories, stated power (limits)", "", "", "", mw(stated_total_w)],
        ["block"] + [mw(standard[column] + memory_power[column]) for column in (1, 2, 3)] + [mw(block_w)],
        ["report: internal, switching, leakage and power_mw"]
        + [mw(figures[key] / 1e3) for key in ("internal_power_mw", "switching_power_mw",
                                              "leakage_power_mw", "power_mw")],
    ]
    out += list_table("Block power at SS", header, table, [40, 15, 15, 15, 15])
    header = ["Group", "Report (mW)", "Here (mW)"]
    table = [
        ["clock_power_mw", mw(figures["clock_power_mw"] / 1e3), mw(clock_tree_power[4] + gates[4])],
        ["sequential_power_mw", mw(figures["sequential_power_mw"] / 1e3), ""],
        ["combinational_power_mw", mw(figures["combinational_power_mw"] / 1e3), ""],
        ["clock, sequential and combinational", mw((figures["clock_power_mw"] + figures["sequential_power_mw"]
                                                    + figures["combinational_power_mw"]) / 1e3), mw(standard[4])],
        ["macro_power_mw", mw(figures["macro_power_mw"] / 1e3), mw(memory_power[4] + stated_total_w)],
        ["power_mw", mw(figures["power_mw"] / 1e3), mw(block_w)],
    ]
    out += list_table("Sign-off's own groups", header, table, [40, 15, 15])
    out.append(f"The report's internal, switching and leakage power cover the Liberty power only, so they add "
               f"up to {(standard[4] + memory_power[4]) * 1e3:.1f} mW without the stated "
               f"{stated_total_w * 1e3:.1f} mW. Of the {figures['leakage_power_mw']:.1f} mW of leakage, "
               f"{standard[3] * 1e3:.1f} mW is in standard cells.")
    out.append("")
    print("\n".join(out), end="")
    print(f"power_breakdown: {len(netlist.names)} instances, {len(physical)} physical-only, "
          f"{time.monotonic() - started:.1f} s", file=sys.stderr)


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL {failure}", file=sys.stderr)
        sys.exit(1)
