#!/usr/bin/env python3
"""Power plan of the level jade_lp, from the power, activity and netlist of a sign-off run of revision 1.1."""

import argparse
import gzip
import itertools
import json
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path
from types import SimpleNamespace

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_breakdown as breakdown  # noqa: E402
from power_breakdown import Failure, STANDARD_CELL, SEQUENTIAL, CLOCK_GATE, CLOCK_BUFFER, PHYSICAL  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent

MEMORIES = [f"u_bank{k}.u_macro" for k in range(8)] + [f"u_inbuf{k}.u_macro" for k in range(2)]

# table points of the standard cells' Liberty lookups (ps, fF)
CLOCK_SLEW_PS = 40.0
DELAY_LOAD_FF = 5.76

# flops whose data and output pins toggle on fewer than this share of clock edges
QUIET_SHARE = 1e-3

GATE_MODEL_TOLERANCE = 0.20
TOTAL_TOLERANCE_MW = 0.05


# groups of registers on the free clock
GROUPS = [
    (re.compile(r"^engines\[(\d+)\]\."), "engine {}"),
    (re.compile(r"^u_cov\.lanes\["), "covariance lanes"),
    (re.compile(r"^u_cov\."), "covariance unit, other"),
    (re.compile(r"^u_out\.u_core\."), "output unit core"),
    (re.compile(r"^u_out\."), "output unit, fetch and output stage"),
    (re.compile(r"^u_stream_in\."), "input stream"),
    (re.compile(r"^u_regs\."), "register block"),
    (re.compile(r"^u_bank\d+\."), "bank wrappers"),
    (re.compile(r"^u_inbuf\d+\."), "input buffer wrappers"),
    (re.compile(r"^u_(core|fabric)_reset_sync\."), "reset synchronisers"),
    (re.compile(r"^spare_"), "spare cells"),
]
MEMORY_GROUP = "memories"
COMMON = "common"

# What "does nothing" means for each group. A flag is a register (its Q) or a
# pin, and the tail counts the cycles that the group still works after each
# fall of the flag. A group without a flag is never gated.
IDLE = {
    "engine {}": {
        "flags": [("register", "engines[{}].u_engine.u_sequencer.state[1]")],
        "when": "``engines[N].u_engine.u_sequencer.state[1]`` is low (IDLE or LOAD)",
        "tail": 0,
        "planned": False,
        "why": "state[1] is set in RUN and DONE, while the lane and the angle unit sweep and while the output "
               "unit reads the results. IDLE and LOAD leave it clear. A load passes through a few sequencer "
               "registers into the register file, whose words have gates of their own. Not a candidate of the "
               "plan.",
    },
    "covariance lanes": {
        "flags": [("register", "u_cov.issue_valid")],
        "when": "``u_cov.issue_valid`` is low, from the third cycle after it falls",
        "tail": 3,
        "planned": True,
        "why": "The lanes work while a snapshot issues and for the three pipeline stages after it "
               "(stage_valid[3:1] are delayed copies of issue_valid). Counting three cycles after every fall "
               "of issue_valid undercounts the idle cycles where two bursts are closer than that.",
    },
    "covariance unit, other": {
        "flags": [],
        "why": "The snapshot control and the load unit watch the buffers and the engines in every cycle.",
    },
    "output unit core": {
        "flags": [("register", "u_out.u_core.running")],
        "when": "``u_out.u_core.running`` is low, from the fourth cycle after it falls",
        "tail": 4,
        "planned": True,
        "why": "The sequencer issues only while running is set, and the accumulate pipeline drains within "
               "four cycles after it clears (busy is running or any of s1_valid to s4_valid). The core's "
               "register file is written and read by the fetch and the frame between estimates, so it keeps "
               "its own gates on the free clock.",
    },
    "output unit, fetch and output stage": {
        "flags": [],
        "why": "Excluded by the plan: the output stage must answer m_axis_tready in any cycle, and the fetch "
               "waits on the engines' done.",
    },
    "input stream": {
        "flags": [("register", "u_stream_in.wr_en[0]"), ("register", "u_stream_in.wr_en[1]")],
        "when": "``u_stream_in.wr_en[0]`` and ``wr_en[1]`` are both low",
        "tail": 0,
        "planned": False,
        "why": "wr_en[0] and wr_en[1] mark the cycles in which a word goes into a buffer, and they are never "
               "set together. Excluded by the plan: the stream must accept a word in any cycle in which it "
               "is ready.",
    },
    "register block": {
        "flags": [("register", "u_regs.u_bus.data_phase")],
        "when": "``u_regs.u_bus.data_phase`` is low",
        "tail": 0,
        "planned": False,
        "why": "data_phase marks the AHB-Lite data phases on the fabric clock. Not gated, because the "
               "handshakes between the clocks must see every edge of both.",
    },
    "bank wrappers": {
        "flags": [("pin", "u_bank{}.u_macro.ren_in")],
        "when": "the cycle after its bank's ``ren_in`` was low",
        "tail": 0,
        "planned": False,
        "why": "The wrapper's read register needs an edge only in the cycle after a read, so its idle share "
               "is that of its own bank's ren_in. Not a candidate of the plan. A gate would need a register "
               "that delays rd_en by one cycle.",
    },
    "input buffer wrappers": {
        "flags": [("pin", "u_inbuf{}.u_macro.ce_in"), ("negative pin", "u_inbuf{}.u_macro.we_in")],
        "when": "the cycle after its buffer's ``ce_in`` was low or ``we_in`` high",
        "tail": 0,
        "planned": False,
        "why": "As for the banks, with reads counted as ce_in without we_in. Not a candidate of the plan.",
    },
    "reset synchronisers": {
        "flags": [],
        "why": "They must see every edge to release the reset.",
    },
    "spare cells": {
        "flags": [],
        "why": "Spare flops stay on the clock so that a metal-only change can use them.",
    },
}


def group_of(name):
    for pattern, label in GROUPS:
        match = pattern.match(name)
        if match:
            return label.format(*match.groups())
    return None


def idle_key(label):
    return re.sub(r"\d+$", "{}", label) if label.startswith("engine ") else label


def group_order(label):
    labels = [label.format(0) if "{}" in label else label for _, label in GROUPS]
    engine = re.match(r"^engine (\d+)$", label)
    if engine:
        return (0, int(engine.group(1)))
    return (1, labels.index(label))


def instance_index(name):
    """The wrapper number in a wrapper's register name."""
    match = re.match(r"^u_(?:bank|inbuf)(\d+)\.", name)
    return match.group(1) if match else None


# run inputs

def require(path):
    if not path.is_file():
        raise Failure(f"missing file {path}")
    return path


def read_report(run):
    path = require(run / "report.json")
    try:
        report = json.loads(path.read_text())
        power = report["checks"]["power"]["figures"]
        figures = {key: float(power[key]["value"]) for key in ("power_mw", "macro_power_mw", "workload_ns")}
        figures["period_ns"] = float(report["figures"]["period_core_clk_ns"])
    except (KeyError, TypeError, ValueError, json.JSONDecodeError) as error:
        raise Failure(f"{path}: no power figures, workload_ns or period_core_clk_ns ({error})")
    return report, figures


def read_limits(path):
    limits = tomllib.loads(require(path).read_text())
    stated = limits.get("power", {}).get("macro_mw")
    if not isinstance(stated, dict) or not stated:
        raise Failure(f"{path} has no [power] macro_mw")
    ceiling = [goal.get("max") for goal in limits.get("goal", []) if goal.get("figure") == "power_mw"]
    if len(ceiling) != 1 or not isinstance(ceiling[0], (int, float)):
        raise Failure(f"{path} has no single power_mw goal with a max")
    required = {}
    for clock in limits.get("timing", {}).get("clock", []):
        if "func" in clock.get("modes", []):
            for name in clock.get("name", []):
                required[name] = float(clock["period_ns"]) - float(clock["uncertainty_ns"][1])
    for name in ("core_clk", "fabric_clk"):
        if name not in required:
            raise Failure(f"{path} has no func period for {name}")
    return {cell: float(value) for cell, value in stated.items()}, float(ceiling[0]), required


def read_clock_count(run, period_ns):
    path = require(run / "activity" / "run.log")
    for line in path.read_text().splitlines():
        match = re.match(r"^SIGNOFF clock core_clk (\S+) (\d+)$", line)
        if match:
            if abs(float(match.group(1)) - period_ns) > 1e-6:
                raise Failure(f"{path}: core_clk ran at {match.group(1)} ns, not {period_ns} ns")
            return int(match.group(2))
    raise Failure(f"{path} has no 'SIGNOFF clock core_clk' line")


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(require(path)) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if line.startswith("foreach "):
                break
            match = ACTIVITY.match(line)
            if not match:
                raise Failure(f"{path}:{number}: cannot parse line: {line[:100]!r}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse line: {line[:100]!r}")
            if rate < 0 or not 0.0 <= duty <= 1.0:
                raise Failure(f"{path}:{number}: toggle rate or duty out of range: {line[:100]!r}")
            if name in activity:
                raise Failure(f"{path}:{number}: {name} listed twice")
            activity[name] = (rate, duty)
    if not activity:
        raise Failure(f"{path} holds no activity")
    return activity


def pin_activity(activity, name):
    value = activity.get(name)
    if value is None:
        raise Failure(f"no activity for {name}")
    return value


def read_library_paths(run):
    path = require(run / "power" / "power.tcl")
    match = re.search(r"set ::so::libs \[list (.*?)\]\n", path.read_text())
    if not match:
        raise Failure(f"{path} has no ::so::libs list")
    libraries = [Path(item) for item in re.findall(r'"([^"]+)"', match.group(1))]
    for library in libraries:
        require(library)
    return libraries


def read_endpoint_slack(path):
    """Worst setup slack (ns) of each timed endpoint instance or output port."""
    slack = {}
    with open(require(path)) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if len(fields) < 6:
                raise Failure(f"{path}:{number}: cannot parse line: {line.strip()[:100]!r}")
            try:
                value = float(fields[4])
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse line: {line.strip()[:100]!r}")
            endpoint = fields[5]
            key = endpoint.rsplit("/", 1)[0] if "/" in endpoint else f"port {endpoint}"
            slack[key] = min(value, slack.get(key, math.inf))
    if not slack:
        raise Failure(f"{path} lists no setup slack")
    return slack


# Liberty

LIBERTY_TOKEN = re.compile(
    r'\s*(?:/\*.*?\*/|(?P<group>[A-Za-z_][\w.]*)\s*\((?P<args>[^)]*)\)\s*(?P<end>[{;]?)'
    r'|(?P<attr>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}\n]*?)[ \t]*(?:;|(?=\n))'
    r'|(?P<close>\}))', re.S)


class Group:
    def __init__(self, name, args):
        self.name = name
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.children = []

    def find(self, name):
        return [child for child in self.children if child.name == name]


def parse_liberty(text, where):
    text = text.replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    position = 0
    while position < len(text):
        if not text[position:].strip():
            break
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{where}: cannot parse Liberty near line {line}: {text[position:position + 60]!r}")
        position = match.end()
        if match.group("close"):
            if len(stack) == 1:
                raise Failure(f"{where}: unbalanced braces in Liberty")
            stack.pop()
        elif match.group("group"):
            args = match.group("args").strip()
            if match.group("end") == "{":
                group = Group(match.group("group"), args)
                stack[-1].children.append(group)
                stack.append(group)
            else:
                stack[-1].complex[match.group("group")] = args
        elif match.group("attr"):
            stack[-1].attributes[match.group("attr")] = match.group("value").strip().strip('"')
    if len(stack) != 1:
        raise Failure(f"{where}: unbalanced braces in Liberty")
    return root


def numbers(args):
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', args)]


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


class Library:
    """Cells of the standard-cell Liberty files, parsed on demand."""

    def __init__(self, paths):
        self.texts = {}
        self.where = {}
        self.units = {}
        self.cells = {}
        for path in paths:
            if path.name.startswith("macro"):
                continue
            text = read_text(path)
            self.texts[path] = text
            head = text[:text.find("\n  cell (")]
            cap = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", head)
            volt = re.search(r'voltage_unit\s*:\s*"1V"', head)
            leak = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', head)
            nominal = re.search(r"nom_voltage\s*:\s*([\d.]+)", head)
            if not (cap and volt and leak and nominal):
                raise Failure(f"{path}: no capacitance, voltage or leakage unit, or no nom_voltage")
            self.units[path] = (unit_scale(cap.group(1), "f"), unit_scale(leak.group(1), "W"),
                                float(nominal.group(1)))
            for match in re.finditer(r"^\s*cell \((\w+)\) \{", text, re.M):
                self.where[match.group(1)] = (path, match.start())

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        if name not in self.where:
            raise Failure(f"no Liberty for the cell {name} in sign-off's library list")
        path, start = self.where[name]
        text = self.texts[path]
        depth = 0
        end = text.index("{", start)
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        group = parse_liberty(text[start:end + 1], f"{path} cell {name}").find("cell")[0]
        self.cells[name] = (group, self.units[path])
        return self.cells[name]

    def leakage_w(self, name):
        group, (_, leakage_scale, _) = self.cell(name)
        plain = [float(child.attributes["value"]) for child in group.find("leakage_power")
                 if "when" not in child.attributes and child.attributes.get("related_pg_pin", "VDD") == "VDD"]
        if plain:
            return plain[-1] * leakage_scale
        if "cell_leakage_power" in group.attributes:
            return float(group.attributes["cell_leakage_power"]) * leakage_scale
        raise Failure(f"no leakage for the cell {name}")

    def pin(self, name, pin):
        group, _ = self.cell(name)
        for child in group.find("pin"):
            if child.args == pin:
                return child
        raise Failure(f"the cell {name} has no pin {pin}")

    def pin_capacitance_f(self, name, pin):
        _, (cap_scale, _, _) = self.cell(name)
        return float(self.pin(name, pin).attributes["capacitance"]) * cap_scale

    def voltage(self, name):
        return self.cell(name)[1][2]

    def delay_sample(self, name):
        """Mean of the cell's rise and fall delays at one table point, in library units."""
        group, _ = self.cell(name)
        values = []
        for pin in group.find("pin"):
            for timing in pin.find("timing"):
                for table in timing.children:
                    if table.name in ("cell_rise", "cell_fall"):
                        values.append(lookup(table, CLOCK_SLEW_PS, DELAY_LOAD_FF, f"{name} {table.name}"))
        return sum(values) / len(values) if values else None


def unit_scale(prefix, base):
    scales = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}
    prefix = prefix[:-len(base)] if prefix.endswith(base) else prefix
    if prefix.lower() not in scales:
        raise Failure(f"unknown unit prefix {prefix!r}")
    return scales[prefix.lower()]


def lookup(table, first, second, where):
    """The table's value at the index points nearest (first, second), without interpolation."""
    if "values" not in table.complex:
        raise Failure(f"{where}: table without values")
    values = numbers(table.complex["values"])
    if len(values) == 1 and len(values[0]) == 1:
        return values[0][0]
    if "index_1" not in table.complex:
        raise Failure(f"{where}: table without index_1")
    index_1 = numbers(table.complex["index_1"])[0]
    row = min(range(len(index_1)), key=lambda k: abs(index_1[k] - first))
    if len(values) == 1:
        return values[0][row]
    if "index_2" not in table.complex:
        raise Failure(f"{where}: two-dimensional table without index_2")
    index_2 = numbers(table.complex["index_2"])[0]
    column = min(range(len(index_2)), key=lambda k: abs(index_2[k] - second))
    return values[row][column]


def condition(expression, values):
    """Value of a Liberty when-expression for 0/1 pin values."""
    names = re.findall(r"[A-Za-z_]\w*", expression)
    for name in names:
        if name not in values:
            raise Failure(f"when-expression {expression!r} names the unknown pin {name}")
    python = re.sub(r"[A-Za-z_]\w*", lambda match: str(values[match.group(0)]), expression)
    python = python.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    if not re.fullmatch(r"[01()\s]*(?:(?:not|and|or)[01()\s]*)*", python):
        raise Failure(f"cannot evaluate when-expression {expression!r}")
    return bool(eval(python))


def probability(expression, duty):
    """Share of time an expression holds, with pins taken as independent, as the power analysis does."""
    if not expression:
        return 1.0
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    total = 0.0
    for bits in itertools.product((0, 1), repeat=len(names)):
        values = dict(zip(names, bits))
        if condition(expression, values):
            weight = 1.0
            for name, bit in values.items():
                weight *= duty[name] if bit else 1.0 - duty[name]
            total += weight
    return total


def gate_power_w(library, cell, clock_hz, enabled, load_ff):
    """Internal power of a clock gate whose enable is high for the share enabled of the cycles."""
    group, (energy_scale, _, _) = library.cell(cell)
    duty = {"CLK": 0.5, "ENA": enabled, "SE": 0.0, "GCLK": enabled / 2}
    rates = {"CLK": 2 * clock_hz, "GCLK": 2 * clock_hz * enabled}
    total = 0.0
    for pin in group.find("pin"):
        if pin.args not in rates:
            continue
        for power in pin.find("internal_power"):
            energy = []
            for table in power.children:
                if table.name in ("rise_power", "fall_power"):
                    energy.append(lookup(table, CLOCK_SLEW_PS, load_ff, f"{cell} {pin.args} {table.name}"))
            if energy:
                mean = sum(energy) / 2
                total += mean * energy_scale * rates[pin.args] * probability(power.attributes.get("when", ""), duty)
    return total


# memories' own Liberty

def read_memory_liberty(paths):
    """For each memory cell: energy per toggle (J) of each input pin and whether it is a clock."""
    cells = {}
    for path in paths:
        library = parse_liberty(read_text(path), str(path)).children
        if len(library) != 1 or library[0].name != "library":
            raise Failure(f"{path}: no library group")
        library = library[0]
        cap = re.match(r"^\s*1\s*,\s*(\w+)\s*$", library.complex.get("capacitive_load_unit", ""))
        if not cap or library.attributes.get("voltage_unit") != "1V":
            raise Failure(f"{path}: no capacitive_load_unit or voltage_unit 1V")
        # The power analysis scales internal energy by the capacitance unit times the voltage unit squared.
        energy_scale = unit_scale(cap.group(1), "f")
        for cell in library.find("cell"):
            pins = {}
            for pin in cell.find("pin") + cell.find("bus"):
                if pin.attributes.get("direction") != "input":
                    continue
                energies = []
                for power in pin.find("internal_power"):
                    for table in power.children:
                        if table.name in ("rise_power", "fall_power"):
                            energies += [value for row in numbers(table.complex.get("values", "")) for value in row]
                # One energy per pin is taken, so tables that depend on slew, edge or state are refused.
                if energies and max(energies) - min(energies) > 1e-6 * max(abs(value) for value in energies):
                    raise Failure(f"{path}: {cell.args} pin {pin.args} has more than one internal energy")
                energy = energies[0] * energy_scale if energies else 0.0
                pins[pin.args] = (energy, pin.attributes.get("clock") == "true", pin.name == "bus")
            cells[cell.args] = pins
    return cells


# netlist walks

def base(cell):
    match = STANDARD_CELL.match(cell)
    return match.group(1) if match else None


def is_gate(cell):
    kind = base(cell)
    return kind is not None and CLOCK_GATE.match(kind) is not None


def is_register(cell):
    kind = base(cell)
    return kind is not None and SEQUENTIAL.match(kind) is not None and CLOCK_GATE.match(kind) is None


def is_buffer(netlist, instance):
    kind = base(netlist.cells[instance])
    return kind is not None and CLOCK_BUFFER.match(kind) is not None and len(netlist.inputs[instance]) == 1


def clock_source(netlist, instance, memo):
    """The clock port behind a register's clock pin, and whether a gate lies on the way."""
    first = net = netlist.clock_inputs[instance][0]
    walked = []
    while net not in memo:
        driver = netlist.driver[net]
        if driver is None:
            raise Failure(f"the clock of {netlist.names[instance]} is undriven")
        if driver < 0:
            memo[net] = (netlist.port_names[net], False)
            break
        if is_gate(netlist.cells[driver]):
            walked.append((net, True))
            net = netlist.clock_inputs[driver][0]
        elif is_buffer(netlist, driver):
            walked.append((net, False))
            net = netlist.inputs[driver][0]
        else:
            raise Failure(f"the clock of {netlist.names[instance]} comes from {netlist.names[driver]} "
                          f"({netlist.cells[driver]}), neither a buffer, a gate nor a port")
    port, gated = memo[net]
    for walked_net, gate in reversed(walked):
        gated = gated or gate
        memo[walked_net] = (port, gated)
    return memo[first]


def downstream_slack(netlist, start, sequential, endpoint_margin, port_margin, memo):
    """Least endpoint slack, less each endpoint's margin, over the endpoints that a cell's output reaches."""
    stack = [start]
    expanded = set()
    while stack:
        cell = stack[-1]
        if cell in memo:
            stack.pop()
            continue
        loads = [load for net in netlist.outputs[cell] for load in netlist.loads[net]]
        if cell not in expanded:
            expanded.add(cell)
            stack.extend(load for load in loads if not sequential[load] and load not in memo)
            continue
        value = math.inf
        for net in netlist.outputs[cell]:
            if net in netlist.output_ports:
                value = min(value, port_margin(netlist.port_names[net]))
        for load in loads:
            # a combinational loop would leave a load without a value, which counts as critical
            value = min(value, endpoint_margin(load) if sequential[load] else memo.get(load, -math.inf))
        memo[cell] = value
        stack.pop()
    return memo[start]


# page

def mw(value):
    value *= 1e3
    if abs(value) < 1.0:
        return f"{value:.2f}"
    return f"{value:.1f}"


def one(value):
    return f"{value * 1e3:.1f}"


def percent(value):
    return f"{value * 100:.1f}"


# steps of the plan

def load(arguments):
    plan = SimpleNamespace(arguments=arguments, folder=arguments.run)
    plan.report, plan.figures = read_report(plan.folder)
    stated_mw, plan.ceiling_mw, plan.required_ns = read_limits(arguments.limits)
    plan.period_s = plan.figures["period_ns"] * 1e-9
    plan.clock_hz = 1.0 / plan.period_s
    plan.workload_s = plan.figures["workload_ns"] * 1e-9
    plan.cycles = read_clock_count(plan.folder, plan.figures["period_ns"])
    if abs(plan.cycles - plan.workload_s / plan.period_s) > 1.0:
        raise Failure(f"run.log counts {plan.cycles} core cycles, but workload_ns gives "
                      f"{plan.workload_s / plan.period_s:.1f}")

    plan.activity = read_activity(plan.folder / "activity" / "activity.tcl")
    plan.core_rate = pin_activity(plan.activity, "core_clk")[0]
    if abs(plan.core_rate * plan.period_s / 2 - 1.0) > 1e-3:
        raise Failure(f"core_clk toggles {plan.core_rate:.6g} times a second, not twice a period")

    plan.rows = breakdown.read_instances(require(plan.folder / "power" / "instances.tsv"))
    memory_libraries = [require(plan.folder / "power" / name) for name in ("macro0.lib", "macro1.lib")]
    plan.memory_pins = read_memory_liberty(memory_libraries)
    plan.netlist = breakdown.read_netlist(require(plan.folder / "layout" / "final.v"),
                                          breakdown.read_liberty_pins(memory_libraries))
    plan.library = Library(read_library_paths(plan.folder))
    plan.voltage = plan.library.voltage(arguments.gate_cell)
    for name in plan.netlist.index:
        if name not in plan.rows:
            raise Failure(f"instance {name} of the netlist is not in instances.tsv")

    # the block's power from its parts
    plan.stated_w = 0.0
    for name in MEMORIES:
        if name not in plan.netlist.index:
            raise Failure(f"memory {name} is not in the netlist")
        cell = plan.netlist.cells[plan.netlist.index[name]]
        if cell not in stated_mw or cell not in plan.memory_pins:
            raise Failure(f"memory {name} ({cell}) has no stated power or no Liberty")
        plan.stated_w += stated_mw[cell] * 1e-3
    memory_w = sum(plan.rows[name][4] for name in MEMORIES) + plan.stated_w
    if abs(memory_w * 1e3 - plan.figures["macro_power_mw"]) > TOTAL_TOLERANCE_MW:
        raise Failure(f"the memories' rows and stated power give {memory_w * 1e3:.2f} mW, "
                      f"the report's macro_power_mw {plan.figures['macro_power_mw']:.2f} mW")
    block_w = sum(row[4] for row in plan.rows.values()) + plan.stated_w
    if abs(block_w * 1e3 - plan.figures["power_mw"]) > TOTAL_TOLERANCE_MW:
        raise Failure(f"instances.tsv and the stated memory power give {block_w * 1e3:.2f} mW, "
                      f"the report {plan.figures['power_mw']:.2f} mW")
    return plan


def classify_registers(plan):
    """Free and gated registers, and each register's clock."""
    netlist = plan.netlist
    memo = {}
    plan.clock_of = {}
    plan.free = []
    plan.gated_count = 0
    for instance, cell in enumerate(netlist.cells):
        if not is_register(cell):
            continue
        port, gated = clock_source(netlist, instance, memo)
        if port not in plan.required_ns:
            raise Failure(f"the clock of {netlist.names[instance]} comes from the port {port}")
        plan.clock_of[instance] = port
        if gated:
            plan.gated_count += 1
        else:
            plan.free.append(instance)

    # clock-pin energy from flops whose data never moves
    plan.quiet = defaultdict(list)
    for instance, cell in enumerate(netlist.cells):
        if not is_register(cell):
            continue
        name = netlist.names[instance]
        clock = pin_activity(plan.activity, f"{name}.CLK")[0]
        others = [plan.activity[key][0] for key in (f"{name}.{pin}" for pin in ("D", "SI", "QN", "Q"))
                  if key in plan.activity]
        if clock > 0 and all(rate <= QUIET_SHARE * clock for rate in others):
            plan.quiet[cell].append(plan.rows[name][1] / clock)
    plan.clock_energy = {cell: sorted(values)[len(values) // 2] for cell, values in plan.quiet.items()}
    for instance in plan.free:
        if netlist.cells[instance] not in plan.clock_energy:
            raise Failure(f"no quiet flop of the cell {netlist.cells[instance]} to take its clock-pin energy from")


def check_gate_model(plan):
    """The gate model against sign-off's power for the design's own gates."""
    plan.model_w = 0.0
    plan.measured_w = 0.0
    plan.gate_count = 0
    for instance, cell in enumerate(plan.netlist.cells):
        if not is_gate(cell):
            continue
        name = plan.netlist.names[instance]
        clock = pin_activity(plan.activity, f"{name}.CLK")[0] / 2
        enabled = pin_activity(plan.activity, f"{name}.GCLK")[0] / 2 / clock if clock else 0.0
        plan.model_w += gate_power_w(plan.library, cell, clock, enabled, 0.0)
        plan.measured_w += plan.rows[name][1]
        plan.gate_count += 1
    if not plan.gate_count or abs(plan.model_w / plan.measured_w - 1.0) > GATE_MODEL_TOLERANCE:
        raise Failure(f"the gate model gives {plan.model_w * 1e3:.3f} mW for the design's {plan.gate_count} "
                      f"clock gates, sign-off {plan.measured_w * 1e3:.3f} mW")


def sink_group(plan, instance):
    if plan.netlist.cells[instance] in plan.memory_pins:
        return MEMORY_GROUP
    label = group_of(plan.netlist.names[instance])
    if label is None:
        raise Failure(f"clock sink {plan.netlist.names[instance]} belongs to no group")
    return label


def walk_free_tree(plan):
    """Buffers reached from the clock ports without a gate, and each clock pin's share of their power."""
    netlist = plan.netlist
    plan.tree = set()
    sinks = set()
    pending = [net for net, port in netlist.port_names.items() if port in plan.required_ns]
    while pending:
        net = pending.pop()
        for load in netlist.loads[net]:
            if is_buffer(netlist, load) and group_of(netlist.names[load]) is None:
                if load not in plan.tree:
                    plan.tree.add(load)
                    pending.extend(netlist.outputs[load])
                continue
            if net not in netlist.clock_inputs[load]:
                raise Failure(f"a clock net reaches a data pin of {netlist.names[load]} ({netlist.cells[load]})")
            sinks.add(load)
    met = {instance for instance in sinks if is_register(netlist.cells[instance])}
    if met != set(plan.free):
        raise Failure(f"the walk from the clock ports meets {len(met)} registers, the walk back from the "
                      f"registers finds {len(plan.free)} on the free clock")
    plan.gates_on_free = [instance for instance in sinks if is_gate(netlist.cells[instance])]

    # clock pins below each buffer
    below = {}
    for cell in plan.tree:
        stack = [cell]
        while stack:
            top = stack[-1]
            loads = [load for net in netlist.outputs[top] for load in netlist.loads[net]]
            missing = [load for load in loads if load in plan.tree and load not in below]
            if missing:
                stack.extend(missing)
                continue
            below[top] = [sink for load in loads for sink in (below[load] if load in plan.tree else [load])]
            stack.pop()

    plan.share = defaultdict(float)
    plan.tree_power = defaultdict(float)
    for cell in plan.tree:
        name = netlist.names[cell]
        power = plan.rows[name][1] + plan.rows[name][2]
        reached = below[cell]
        if not reached:
            raise Failure(f"clock buffer {name} drives no clock pin")
        groups = {sink_group(plan, sink) for sink in reached}
        leaf = all(load not in plan.tree for net in netlist.outputs[cell] for load in netlist.loads[net])
        if len(groups) == 1 or leaf:
            for sink in reached:
                plan.share[sink] += power / len(reached)
            plan.tree_power["exclusive" if len(groups) == 1 else "leaf"] += power
        else:
            plan.tree_power[COMMON] += power
        plan.tree_power["leakage"] += plan.rows[name][3]


def register_duty(plan, signal):
    """Toggle rate and share of time high of a register's Q."""
    if signal not in plan.register_memo:
        found = [name for name in plan.netlist.index if name.startswith(signal + "$")]
        if len(found) != 1:
            raise Failure(f"register {signal} matches {len(found)} instances of the netlist")
        for pin, invert in (("QN", True), ("Q", False)):
            value = plan.activity.get(f"{found[0]}.{pin}")
            if value is not None:
                plan.register_memo[signal] = (value[0], 1.0 - value[1] if invert else value[1])
                break
        else:
            raise Failure(f"no activity for the output of register {signal} ({found[0]})")
    return plan.register_memo[signal]


def busy_share(plan, label, instance_name):
    number = label.split()[-1] if label.startswith("engine ") else instance_index(instance_name)
    if (label, number) not in plan.busy_memo:
        spec = IDLE[idle_key(label)]
        total = 0.0
        rises = 0.0
        for kind, signal in spec["flags"]:
            signal = signal.format(number)
            rate, duty = register_duty(plan, signal) if kind == "register" else pin_activity(plan.activity, signal)
            total += -duty if kind == "negative pin" else duty
            if kind == "register":
                rises += rate * plan.workload_s / 2
        busy = total + spec.get("tail", 0) * rises / plan.cycles
        plan.busy_memo[(label, number)] = min(1.0, max(0.0, busy))
    return plan.busy_memo[(label, number)]


def group_registers(plan):
    """Each group's free registers, their clock power, idle share and the gate that would stop them."""
    netlist = plan.netlist
    arguments = plan.arguments
    plan.register_memo = {}
    plan.busy_memo = {}

    # the lanes' flag against the banks' read enables that it drives
    lanes_busy = register_duty(plan, "u_cov.issue_valid")[1]
    bank_busy = pin_activity(plan.activity, "u_bank0.u_macro.ren_in")[1]
    if abs(lanes_busy - bank_busy) > 0.01:
        raise Failure(f"issue_valid is high {lanes_busy:.4f} of the time but the banks read {bank_busy:.4f}")

    plan.table = defaultdict(lambda: {"registers": 0, "clock": 0.0, "tree": 0.0, "saving": 0.0, "busy": [],
                                      "wrappers": set(), "cost": 0.0})
    for instance in plan.free:
        name = netlist.names[instance]
        label = sink_group(plan, instance)
        entry = plan.table[label]
        clock_pin_w = plan.clock_energy[netlist.cells[instance]] * pin_activity(plan.activity, f"{name}.CLK")[0]
        entry["registers"] += 1
        entry["clock"] += clock_pin_w
        entry["tree"] += plan.share[instance]
        if IDLE[idle_key(label)]["flags"]:
            busy = busy_share(plan, label, name)
            entry["saving"] += (1.0 - busy) * (clock_pin_w + plan.share[instance])
            entry["busy"].append((busy, clock_pin_w + plan.share[instance]))
            if instance_index(name) is not None:
                entry["wrappers"].add(instance_index(name))

    # one gate and its enable
    library = plan.library
    plan.gate_leakage = library.leakage_w(arguments.gate_cell)
    plan.gate_input_w = 0.5 * library.pin_capacitance_f(arguments.gate_cell, "CLK") * plan.voltage ** 2 * plan.core_rate
    largest_load = max(numbers(gate_load_index(library, arguments.gate_cell))[0])
    enable_leakage = library.leakage_w(arguments.enable_cell)
    delay_cell = "SDFHx1_ASAP7_75t_L"
    if delay_cell not in plan.clock_energy:
        raise Failure(f"no clock-pin energy for {delay_cell}")
    delay_register_w = plan.clock_energy[delay_cell] * plan.core_rate + library.leakage_w(delay_cell)
    for label, entry in plan.table.items():
        if not entry["busy"]:
            continue
        weight = sum(power for _, power in entry["busy"])
        entry["busy_share"] = sum(busy * power for busy, power in entry["busy"]) / weight
        wrapper = label in ("bank wrappers", "input buffer wrappers")
        count = len(entry["wrappers"]) if wrapper else 1
        one_gate = (gate_power_w(library, arguments.gate_cell, plan.clock_hz, entry["busy_share"], largest_load)
                    + plan.gate_leakage + plan.gate_input_w + (delay_register_w if wrapper else enable_leakage))
        entry["cost"] = count * one_gate


def plan_memories(plan):
    """Each memory's power now and with its clock pins gated, and the gates' own power."""
    netlist = plan.netlist
    prefixes = {f"{name}.": name for name in MEMORIES}
    seen = defaultdict(dict)
    for key, value in plan.activity.items():
        head = key[:key.rfind(".") + 1]
        if head in prefixes:
            pin = re.sub(r"\[\d+\]$", "", key[len(head):])
            seen[prefixes[head]].setdefault(pin, []).append(value)

    plan.memory_rows = []
    for name in MEMORIES:
        cell = netlist.cells[netlist.index[name]]
        present = plan.rows[name]
        pins = plan.memory_pins[cell]
        clocks = sorted(pin for pin, (_, clock, _) in pins.items() if clock)
        bank = "rclk" in clocks
        enables = {"rclk": "ren_in", "wclk": "wen_in"} if bank else {"clk": "ce_in"}
        if sorted(enables) != clocks:
            raise Failure(f"{name} ({cell}) has clock pins {clocks}, not {sorted(enables)}")
        clock_w = 0.0
        gated_w = 0.0
        duties = {}
        for clock in clocks:
            rate = pin_activity(plan.activity, f"{name}.{clock}")[0]
            duty = pin_activity(plan.activity, f"{name}.{enables[clock]}")[1]
            duties[clock] = duty
            clock_w += pins[clock][0] * rate
            gated_w += pins[clock][0] * rate * duty

        # the other pins, for the check
        pin_w = 0.0
        bus_w = 0.0
        for pin, (energy, clock, bus) in pins.items():
            if clock or energy == 0.0:
                continue
            if pin not in seen[name]:
                raise Failure(f"no activity for {name}.{pin}")
            power = energy * sum(rate for rate, _ in seen[name][pin])
            if bus:
                bus_w += power
            else:
                pin_w += power
        internal = present[1]
        if not 0.0 < clock_w <= internal * (1 + 1e-6):
            raise Failure(f"{name}: clock pins' share {clock_w * 1e3:.3f} mW against internal power "
                          f"{internal * 1e3:.3f} mW")
        if abs(internal - clock_w - pin_w) > 0.01 * internal:
            raise Failure(f"{name}: internal power {internal * 1e3:.4f} mW is not the clock pins' "
                          f"{clock_w * 1e3:.4f} mW and the enable pins' {pin_w * 1e3:.4f} mW")

        if bank:
            reads = duties["rclk"] * plan.cycles
            writes = duties["wclk"] * plan.cycles
            enabled = None
        else:
            write_duty = pin_activity(plan.activity, f"{name}.we_in")[1]
            writes = write_duty * plan.cycles
            reads = (duties["clk"] - write_duty) * plan.cycles
            enabled = duties["clk"] * plan.cycles
        plan.memory_rows.append({"name": name, "cell": cell, "reads": reads, "writes": writes, "enabled": enabled,
                                 "duties": duties, "present": present[4], "clock": clock_w, "gated": gated_w,
                                 "enables": pin_w, "buses": bus_w, "predicted": present[4] - clock_w + gated_w})

    # the memories' clock buffers and the gates that take their place
    plan.removed_w = 0.0
    plan.added_w = 0.0
    plan.memory_gates = 0
    plan.buffers = 0
    for row in plan.memory_rows:
        instance = netlist.index[row["name"]]
        nets = set(netlist.clock_inputs[instance])
        if len(nets) != 1:
            raise Failure(f"the clock pins of {row['name']} are on {len(nets)} nets")
        net = nets.pop()
        driver = netlist.driver[net]
        if driver is None or driver < 0 or driver not in plan.tree:
            raise Failure(f"the clock of {row['name']} is not driven by a buffer of the free tree")
        if any(load != instance for load in netlist.loads[net]):
            raise Failure(f"the clock buffer {netlist.names[driver]} of {row['name']} drives other loads")
        buffer = plan.rows[netlist.names[driver]]
        plan.removed_w += buffer[4]
        plan.buffers += 1
        net_switching_w = buffer[2] / len(netlist.loads[net])
        load_ff = 2 * net_switching_w / (plan.voltage ** 2 * plan.core_rate) * 1e15
        for duty in row["duties"].values():
            plan.added_w += (gate_power_w(plan.library, plan.arguments.gate_cell, plan.clock_hz, duty, load_ff)
                             + plan.gate_leakage + plan.gate_input_w + net_switching_w * duty)
            plan.memory_gates += 1


def plan_threshold(plan):
    """SLVT cells that can go to LVT with every path through them still meeting timing."""
    netlist = plan.netlist
    library = plan.library
    slack = read_endpoint_slack(plan.folder / "timing" / "func" / "SS" / "sta.tsv")
    used = Counter(cell for cell in netlist.cells if cell.endswith("_SL") and not PHYSICAL.match(base(cell)))
    plan.ratio = 1.0
    plan.leakage_ratio = {}
    for cell in used:
        twin = cell[:-len("_SL")] + "_L"
        fast, slow = library.delay_sample(cell), library.delay_sample(twin)
        if (fast is None) != (slow is None):
            raise Failure(f"{cell} and {twin} do not both have delay tables")
        if fast:
            plan.ratio = max(plan.ratio, slow / fast)
        fast_leakage = library.leakage_w(cell)
        if fast_leakage <= 0:
            raise Failure(f"{cell} has no leakage in Liberty")
        plan.leakage_ratio[cell] = library.leakage_w(twin) / fast_leakage
    plan.margin = {port: value * (1.0 - 1.0 / plan.ratio) for port, value in plan.required_ns.items()}
    sequential = [base(cell) is None or SEQUENTIAL.match(base(cell)) is not None for cell in netlist.cells]

    def endpoint_margin(instance):
        return slack.get(netlist.names[instance], -math.inf) - plan.margin[plan.clock_of.get(instance, "core_clk")]

    def port_margin(port):
        return slack.get(f"port {port}", -math.inf) - max(plan.margin.values())

    flat = [breakdown.unit_of_name(name) is None for name in netlist.names]
    clock_network = breakdown.clock_tree(netlist, flat)
    memo = {}
    plan.swap = {key: [0, 0.0, 0.0] for key in ("free", "critical", "tree")}
    for instance, cell in enumerate(netlist.cells):
        if cell not in used:
            continue
        leakage = plan.rows[netlist.names[instance]][3]
        if instance in clock_network or is_gate(cell):
            key = "tree"
        elif downstream_slack(netlist, instance, sequential, endpoint_margin, port_margin, memo) >= 0.0:
            key = "free"
        else:
            key = "critical"
        plan.swap[key][0] += 1
        plan.swap[key][1] += leakage
        plan.swap[key][2] += leakage * (1.0 - plan.leakage_ratio[cell])


def predict(plan):
    """The levers in turn, each rounded to 0.1 mW, from sign-off's total."""
    plan.memory_saving = sum(row["clock"] - row["gated"] for row in plan.memory_rows)
    steps = [
        ("memory clocks gated by their port enables", plan.memory_saving,
         f"{one(plan.memory_saving)} mW of clock-pin power in the cycles without an enable"),
        (f"{plan.memory_gates} memory clock gates in place of {plan.buffers} clock buffers",
         plan.removed_w - plan.added_w,
         f"{mw(plan.removed_w)} mW of buffers removed, {mw(plan.added_w)} mW of gates added"),
    ]
    for label in ("covariance lanes", "output unit core"):
        entry = plan.table.get(label)
        if entry is None or not entry["busy"]:
            raise Failure(f"no registers or no activity for {label}")
        net = entry["saving"] - entry["cost"]
        if net > 0:
            steps.append((f"{label} gated while idle", net,
                          f"{mw(entry['saving'])} mW at best less {entry['cost'] * 1e3:.3f} mW for the gate"))
    free = plan.swap["free"]
    steps.append(("SLVT cells off the critical paths swapped to LVT", free[2],
                  f"{free[0]} cells, whose leakage falls from {mw(free[1])} mW to {mw(free[1] - free[2])} mW"))
    plan.start = round(plan.figures["power_mw"], 1)
    after = plan.start
    plan.prediction = []
    for text, saving, how in steps:
        saving = round(saving * 1e3, 1)
        after = round(after - saving, 1)
        plan.prediction.append((text, saving, after, how))


def section(out, heading):
    out += [heading, "-" * len(heading), ""]


def write_page(plan):
    arguments = plan.arguments
    report = plan.report
    out = []

    # header
    configuration = tomllib.loads(require(ROOT / "signoff" / f"{report.get('name')}.toml").read_text())
    layout = report.get("inputs", {}).get(configuration.get("files", {}).get("def", ""))
    if not layout:
        raise Failure(f"report.json lists no hash for the layout of {report.get('name')}")
    out.append(f".. Generated by scripts/power_plan.py from the sign-off run {arguments.name} of "
               f"{report.get('name')} ({plan.folder}, signoff {report.get('version')}, verdict "
               f"{report.get('verdict')}, layout DEF sha256 {layout[:16]}). Do not edit.")
    out.append("")
    title = "Power plan for jade_lp"
    out += [title, "=" * len(title), ""]
    out.append(f"Revision 1.1 draws {plan.figures['power_mw']:.1f} mW at SS on the workload run, which takes "
               f"{plan.cycles:,} core cycles ({plan.figures['workload_ns']:,.0f} ns). The level jade_lp must stay "
               f"at or under {plan.ceiling_mw:.1f} mW on the same run. We take each lever's saving from that run's "
               f"power per instance, its gate-level activity, its final netlist and its timing at SS, and we add "
               f"the power of the gates that the lever needs. The memories' Liberty is an abstract model, so "
               f"every memory figure here is an estimate. Sign-off adds the stated memory power "
               f"({plan.stated_w * 1e3:.1f} mW in all) whatever the activity, and no lever changes it.")
    out.append("")

    # memories
    section(out, "Memory clocks")
    rows = plan.memory_rows
    edge_pj = plan.memory_pins[rows[0]["cell"]][sorted(rows[0]["duties"])[0]][0] * 1e12
    out.append(f"Every memory clock pin draws {edge_pj:.3f} pJ on each edge, whether its port is enabled or "
               f"not. A pin's present share is that energy times its toggle rate in the activity file, and the "
               f"rest of the memory's power in instances.tsv is left as it is. A gated clock pin toggles only in "
               f"the cycles in which its enable is high at the edge, so its share scales with the enable's duty. "
               f"The cycles with a read, a write or a chip enable are each enable pin's duty times the run's "
               f"{plan.cycles:,} cycles.")
    out.append("")
    out.append(f"As a check, the clock pins' share and the enable pins' Liberty energy times their toggle rates "
               f"({mw(sum(row['enables'] for row in rows))} mW in all) give each memory's internal power in "
               f"instances.tsv to within 1%, and the rest is leakage and switching. Note that sign-off's power "
               f"leaves out the energy that the Liberty gives the address, data and mask buses "
               f"({mw(sum(row['buses'] for row in rows))} mW in all at this activity). The limit is judged on "
               f"sign-off's figure, so the plan does the same.")
    out.append("")
    header = ["Memory", "Reads (cycles)", "Writes (cycles)", "Chip enables (cycles)", "Gated clock duty (%)",
              "Liberty power now (mW)", "Clock pins now (mW)", "Clock pins gated (mW)", "Predicted (mW)"]
    lines = []
    for row in rows:
        duty = ", ".join(f"{pin} {percent(value)}" for pin, value in row["duties"].items())
        lines.append([f"``{row['name']}``", f"{row['reads']:,.0f}", f"{row['writes']:,.0f}",
                      "" if row["enabled"] is None else f"{row['enabled']:,.0f}", duty,
                      mw(row["present"]), mw(row["clock"]), mw(row["gated"]), mw(row["predicted"])])
    totals = [sum(row[key] for row in rows) for key in ("present", "clock", "gated", "predicted")]
    lines.append(["memories in all", "", "", "", ""] + [mw(value) for value in totals])
    out += breakdown.list_table("Memory power at SS, now and with gated clocks", header, lines,
                                [20, 10, 10, 10, 16, 10, 10, 10, 10])
    out.append(f"The banks' register files have no chip enable. The input buffers have a single port, so a read "
               f"there is a chip enable without a write enable. Gating saves {mw(plan.memory_saving)} mW of "
               f"clock-pin power.")
    out.append("")
    out.append(f"Each clock pin gets a gate of its own ({arguments.gate_cell}), {plan.memory_gates} in all, and "
               f"the gates take the place of the {plan.buffers} clock buffers that drive the memories now "
               f"({mw(plan.removed_w)} mW). A gate's internal power comes from its Liberty tables at the duty of "
               f"its enable, with the pins taken as independent, as in sign-off's power analysis. The same model "
               f"gives {mw(plan.model_w)} mW for the design's {plan.gate_count} gates, against "
               f"{mw(plan.measured_w)} mW from sign-off. To that we add the gate's leakage, the load of its clock "
               f"pin on the tree at the full rate, and its output net at the gated duty, with the net's "
               f"capacitance taken from the switching power of the buffer's net now. The gates draw "
               f"{mw(plan.added_w)} mW in all.")
    out.append("")

    # registers
    section(out, "Registers on the free clock")
    on_free = ("all of which hang on the free clock themselves" if len(plan.gates_on_free) == plan.gate_count
               else f"{len(plan.gates_on_free)} of which hang on the free clock themselves")
    out.append(f"We traced the clock pin of every register back through the tree's buffers to a gate's GCLK or "
               f"to a clock port. {len(plan.free):,} registers reach the port without a gate, and "
               f"{plan.gated_count:,} sit behind one of the design's {plan.gate_count} gates, {on_free}. A "
               f"register's clock-pin power is its cell's energy per clock edge times the clock's toggle rate. We "
               f"take that energy from the registers whose data and output pins move on fewer than "
               f"{QUIET_SHARE:.1%} of the clock edges, since their internal power in instances.tsv is the "
               f"clock's alone:")
    out.append("")
    for cell in sorted(plan.clock_energy):
        count = len(plan.quiet[cell])
        source = "one quiet register" if count == 1 else f"median of {count} quiet registers"
        out.append(f"- {cell}: {plan.clock_energy[cell] * 1e15:.3f} fJ per edge ({source})")
    out.append("")
    out.append("The tree's power follows its sinks. A buffer whose clock pins all belong to one group, or that "
               "drives clock pins directly, is split evenly over those pins. Buffers higher up that feed several "
               "groups keep running whatever is gated below them, so no gate saves them. A group's saving at "
               "best is its idle share of its clock pins and tree share, taken register by register.")
    out.append("")
    header = ["Group", "Free registers", "Clock pins (mW)", "Tree share (mW)", "Idle (%)", "At best (mW)",
              "Gate cost (mW)", "Net (mW)", "In the plan"]
    lines = []
    table = plan.table
    for label in sorted(table, key=group_order):
        entry = table[label]
        if entry["busy"]:
            measured = [percent(1.0 - entry["busy_share"]), mw(entry["saving"]), f"{entry['cost'] * 1e3:.3f}",
                        mw(entry["saving"] - entry["cost"])]
        else:
            measured = ["", "", "", ""]
        lines.append([label, f"{entry['registers']:,}", mw(entry["clock"]), mw(entry["tree"])] + measured
                     + ["yes" if IDLE[idle_key(label)].get("planned") else "no"])
    lines.append(["in all", f"{sum(entry['registers'] for entry in table.values()):,}",
                  mw(sum(entry["clock"] for entry in table.values())),
                  mw(sum(entry["tree"] for entry in table.values())), "", "", "", "", ""])
    out += breakdown.list_table("Registers on the free clock by group", header, lines, [24, 9, 9, 9, 8, 9, 9, 9, 8])
    power = plan.tree_power
    out.append(f"The free tree has {len(plan.tree)} buffers. They draw {mw(power['exclusive'])} mW where they "
               f"serve one group (the memories' buffers included), {mw(power['leaf'])} mW where they drive clock "
               f"pins of several groups, and {mw(power[COMMON])} mW higher up, where no group's gate reaches. "
               f"Their leakage ({mw(power['leakage'])} mW) stays whatever is gated. A group's gate costs one "
               f"{arguments.gate_cell} at the group's busy duty, with its leakage and the load of its clock pin, "
               f"and the enable. For a unit the enable is one {arguments.enable_cell} of registered flags, which "
               f"switches a few dozen times in the run, so only its leakage counts. A wrapper needs a register "
               f"that delays rd_en by a cycle, one per wrapper.")
    out.append("")
    header = ["Group", "Does nothing when", "Why"]
    lines = []
    listed = set()
    for label in sorted(table, key=group_order):
        key = idle_key(label)
        if key not in listed:
            listed.add(key)
            lines.append([key.replace("{}", "N"), IDLE[key].get("when", "never gated"), IDLE[key]["why"]])
    out += breakdown.list_table("What each group's idle share is read from", header, lines, [18, 32, 50])

    # threshold voltage
    section(out, "Threshold voltage")
    swap = plan.swap
    out.append(f"The {sum(item[0] for item in swap.values()):,} SLVT cells leak "
               f"{mw(sum(item[1] for item in swap.values()))} mW. By the default leakage of each pair in Liberty, "
               f"their LVT twins leak {min(plan.leakage_ratio.values()):.3f} to "
               f"{max(plan.leakage_ratio.values()):.3f} of that. The twins are at most {plan.ratio:.3f} times "
               f"slower at {CLOCK_SLEW_PS:.0f} ps and {DELAY_LOAD_FF} fF. So a path whose every cell is swapped "
               f"still meets its required time if its slack was at least that time times "
               f"(1 - 1/{plan.ratio:.3f}), which is {plan.margin['core_clk'] * 1e3:.0f} ps on core_clk and "
               f"{plan.margin['fabric_clk'] * 1e3:.0f} ps on fabric_clk. We count a cell as off the critical "
               f"paths when every endpoint that its output reaches has that much setup slack at SS in the run's "
               f"own timing. An endpoint with no slack in the timing counts as critical.")
    out.append("")
    header = ["SLVT cells", "Count", "Leakage now (mW)", "Saving as LVT (mW)"]
    lines = [[text, f"{swap[key][0]:,}", mw(swap[key][1]), mw(swap[key][2])] for key, text in (
        ("free", "off the critical paths"),
        ("critical", "on or near a critical path"),
        ("tree", "clock network (left to clock tree synthesis)"))]
    out += breakdown.list_table("SLVT cells of revision 1.1", header, lines, [40, 15, 20, 20])
    out.append(f"If every SLVT cell off the clock network could go, the saving would be "
               f"{mw(swap['free'][2] + swap['critical'][2])} mW. The plan counts only the cells that are clearly "
               f"off the critical paths. Note that jade_lp is synthesized afresh, so its own SLVT cells will "
               f"differ, and the swap is read off its own layout.")
    out.append("")

    # prediction
    section(out, "Prediction")
    out.append(f"Each saving is rounded to 0.1 mW and taken from the total in turn, starting from the "
               f"{plan.start:.1f} mW of revision 1.1.")
    out.append("")
    header = ["Step", "Saving (mW)", "Power after (mW)", "From"]
    lines = [["revision 1.1 on the workload", "", f"{plan.start:.1f}", "sign-off's power_mw"]]
    for text, saving, after, how in plan.prediction:
        lines.append([text, f"{saving:.1f}", f"{after:.1f}", how])
    out += breakdown.list_table("Power of jade_lp at SS on the workload", header, lines, [36, 12, 14, 38])
    arithmetic = f"{plan.start:.1f}" + "".join(f" - {saving:.1f}" if saving >= 0 else f" + {-saving:.1f}"
                                              for _, saving, _, _ in plan.prediction)
    final = plan.prediction[-1][2]
    side = "under" if final <= plan.ceiling_mw else "over"
    out.append(f"That is {arithmetic} = {final:.1f} mW, {abs(plan.ceiling_mw - final):.1f} mW {side} the limit "
               f"of {plan.ceiling_mw:.1f} mW. The memory gates alone bring the block to "
               f"{plan.prediction[1][2]:.1f} mW.")
    out.append("")

    section(out, "Not measured")
    out.append("The activity comes from a simulation without cell delays, so glitches are left out, as in "
               "sign-off. The memories' power rests on their abstract Liberty. The unit gates' savings are at "
               "best. They take the tree below each gate to be the group's share of today's tree, and they assume "
               "that no data pin moves while the group is idle. The Vt swap leaves out the change in the cells' "
               "internal power. The gates' Liberty lookups use the table point nearest "
               f"{CLOCK_SLEW_PS:.0f} ps without interpolation, and the removed memory clock buffers' input pins "
               "are not credited.")
    out.append("")
    print("\n".join(out), end="")


def gate_load_index(library, cell):
    """index_2 (output load) of the gate's GCLK power tables."""
    for power in library.pin(cell, "GCLK").find("internal_power"):
        for table in power.children:
            if "index_2" in table.complex:
                return table.complex["index_2"]
    raise Failure(f"{cell} GCLK has no load index")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off run folder of revision 1.1")
    parser.add_argument("--name", required=True, help="the run's name, for the page's header")
    parser.add_argument("--limits", type=Path, default=ROOT / "signoff" / "jade_lp.limits.toml",
                        help="limits of the level jade_lp")
    parser.add_argument("--gate-cell", default="ICGx8DC_ASAP7_75t_L", help="clock gate cell of the plan")
    parser.add_argument("--enable-cell", default="OR4x1_ASAP7_75t_L", help="cell that forms a unit's enable")
    plan = load(parser.parse_args())
    classify_registers(plan)
    check_gate_model(plan)
    walk_free_tree(plan)
    group_registers(plan)
    plan_memories(plan)
    plan_threshold(plan)
    predict(plan)
    write_page(plan)


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL {failure}", file=sys.stderr)
        sys.exit(1)
