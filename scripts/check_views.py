#!/usr/bin/env python3
"""Hold the JADE hand-off views (LEF, netlist, Liberty models) to the final layout and the port plan."""

import argparse
import gzip
import re
import sys

SIDES = [
    (re.compile(r"^s_axis_"), "west"),
    (re.compile(r"^m_axis_"), "east"),
    (re.compile(r"^(ahb_|irq$)"), "north"),
    (re.compile(r"^(core_clk|fabric_clk|core_rst_n|fabric_rst_n|scan_en|test_mode|scan_in|scan_out)"), "south"),
]
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
MEMORIES = ["fakeram_256x64", "fakeregfile_32x46"]
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP"}
TOLERANCE = 0.0005

CLOCKS = ["core_clk", "fabric_clk"]
RESETS = ["core_rst_n", "fabric_rst_n"]
STATIC_INPUTS = ["test_mode"]
FABRIC_CHAINS = {15}


class CheckError(Exception):
    pass


def port_clocks(port):
    """The clocks that a data port is timed against."""
    if port == "scan_en":
        return set(CLOCKS)
    chain = re.match(r"^scan_(in|out)\[(\d+)\]$", port)
    if chain:
        return {"fabric_clk" if int(chain.group(2)) in FABRIC_CHAINS else "core_clk"}
    if re.match(r"^(s_axis_|m_axis_)", port):
        return {"core_clk"}
    if re.match(r"^(ahb_|irq$)", port):
        return {"fabric_clk"}
    return None


def expected_side(port):
    for pattern, side in SIDES:
        if pattern.match(port):
            return side
    return None


# flow settings

def read_config(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def read_die(path):
    """Die box of a DEF in microns, read from its header."""
    scale = None
    with open(path) as handle:
        for line in handle:
            units = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if units:
                scale = float(units.group(1))
            die = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if die:
                if scale is None:
                    raise CheckError(f"{path}: DIEAREA before UNITS")
                return [int(value) / scale for value in die.groups()]
            if line.startswith("COMPONENTS"):
                break
    raise CheckError(f"{path}: no rectangular DIEAREA in the header")


# LEF

LEF_SKIPPED = re.compile(r"^(VERSION|BUSBITCHARS|DIVIDERCHAR|NAMESCASESENSITIVE|FOREIGN|ORIGIN|SYMMETRY|SITE|"
                         r"SHAPE|ANTENNA\w*|PROPERTY|DATABASE|MANUFACTURINGGRID|CLEARANCEMEASURE|SPACING|WIDTH)\b")


def lef_statements(path):
    """Statements of a LEF file: block words stand alone on their line, the rest end at a semicolon."""
    pending = ""
    with open(path) as handle:
        for line in handle:
            line = re.sub(r"#.*", "", line).strip()
            if not line:
                continue
            if not pending and re.match(r"^(MACRO|PIN|END|PORT|OBS|UNITS)\b", line) and not line.endswith(";"):
                yield line
                continue
            pending = f"{pending} {line}".strip()
            while ";" in pending:
                statement, pending = pending.split(";", 1)
                pending = pending.strip()
                if statement.strip():
                    yield statement.strip()
    if pending:
        raise CheckError(f"{path}: unfinished statement '{pending[:80]}'")


def read_macro_lef(path, name):
    """Size, pins and obstructions of one macro; a statement that is not understood fails the check."""
    macro = None
    pin = None
    section = None
    layer = None
    for statement in lef_statements(path):
        words = statement.split()
        keyword = words[0]
        if section is None:
            if keyword == "MACRO" and words[1:] == [name]:
                macro = {"size": None, "pins": {}, "obstructions": []}
                section = "macro"
            elif keyword == "MACRO":
                raise CheckError(f"{path}: macro {words[1]} besides {name}")
            elif not (LEF_SKIPPED.match(statement) or statement in ("UNITS", "END UNITS", "END LIBRARY")):
                raise CheckError(f"{path}: unreadable '{statement[:80]}'")
        elif keyword == "END" and section != "done":
            if section in ("port", "obs") and len(words) == 1:
                section = "pin" if section == "port" else "macro"
            elif section == "pin" and words[1:] == [pin["name"]]:
                section = "macro"
            elif section == "macro" and words[1:] == [name]:
                section = "done"
            else:
                raise CheckError(f"{path}: unexpected '{statement}'")
        elif section == "done":
            if statement != "END LIBRARY" and not LEF_SKIPPED.match(statement):
                raise CheckError(f"{path}: unreadable '{statement[:80]}' after the macro")
        elif LEF_SKIPPED.match(statement) or keyword == "CLASS" and section == "macro":
            continue
        elif keyword == "SIZE" and section == "macro":
            size = re.match(r"SIZE ([\d.]+) BY ([\d.]+)$", statement)
            if not size:
                raise CheckError(f"{path}: unreadable '{statement}'")
            macro["size"] = (float(size.group(1)), float(size.group(2)))
        elif keyword == "PIN" and section == "macro":
            pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "PORT" and section == "pin":
            section = "port"
            layer = None
        elif keyword == "OBS" and section == "macro":
            section = "obs"
            layer = None
        elif keyword == "LAYER" and section in ("port", "obs"):
            layer = words[1]
        elif keyword in ("RECT", "POLYGON") and section in ("port", "obs") and layer:
            coordinates = words[3:] if words[1:2] == ["MASK"] else words[1:]
            try:
                values = [float(value) for value in coordinates]
            except ValueError:
                raise CheckError(f"{path}: unreadable '{statement}'")
            if keyword == "RECT" and len(values) != 4 or keyword == "POLYGON" and (len(values) < 6 or len(values) % 2):
                raise CheckError(f"{path}: unreadable '{statement}'")
            xs, ys = values[0::2], values[1::2]
            box = (min(xs), min(ys), max(xs), max(ys))
            if section == "port":
                pin["shapes"].append((layer, box))
            else:
                macro["obstructions"].append((layer, box))
        else:
            raise CheckError(f"{path}: unreadable '{statement[:80]}'")
    if macro is None:
        raise CheckError(f"{path}: no macro {name}")
    if section != "done":
        raise CheckError(f"{path}: macro {name} is not closed")
    if macro["size"] is None:
        raise CheckError(f"{path}: macro {name} has no SIZE")
    return macro


def read_cell_lefs(paths):
    """Class of every macro in the kit's and the memories' LEF files."""
    classes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for block in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            kind = re.search(r"^\s*CLASS ([^;]+?)\s*;", block.group(2), re.M)
            classes[block.group(1)] = kind.group(1) if kind else ""
    return classes


# netlist

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", text, re.M)
    top = re.search(r"^\s*module\s+jade\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M)
    if not top:
        raise CheckError(f"{path}: no module jade")
    body = top.group(2)

    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        direction, high, low, names = declaration.groups()
        for base in (name.strip() for name in names.split(",")):
            if high is None:
                ports[base] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{base}[{bit}]"] = direction

    keywords = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri", "module"}
    instances = {}
    for instance in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        if instance.group(1) in keywords:
            continue
        instances.setdefault(instance.group(1), []).append(instance.group(2))

    # A port bit counts as read when any connection or assignment names it.
    connections = re.sub(r"^\s*(input|output|inout|wire)\b[^;]*;", "", body, flags=re.M)
    bases = sorted({re.sub(r"\[\d+\]$", "", port) for port in ports}, key=len, reverse=True)
    reference = re.compile(r"(?<![\w.\\$])(" + "|".join(map(re.escape, bases)) + r")(?![\w$])(?:\s*\[(\d+)(?::(\d+))?\])?")
    referenced = set()
    for match in reference.finditer(connections):
        base, high, low = match.groups()
        if high is None:
            referenced.update(port for port in ports if port == base or port.startswith(base + "["))
        else:
            low = high if low is None else low
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                referenced.add(f"{base}[{bit}]")
    return {"modules": modules, "ports": ports, "instances": instances, "referenced": referenced}


def read_liberty_cells(paths):
    names = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    names.add(match.group(1))
    if not names:
        raise CheckError("no cells in the kit's libraries")
    return names


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|\\\s*\n|/\*.*?\*/|//[^\n]*|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"\\]+)', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def first(self, name, default=None):
        values = self.attributes.get(name)
        return values[0] if values else default


def unquote(value):
    return value[1:-1] if value.startswith('"') and value.endswith('"') else value


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path} line {line}: unreadable text '{text[position:position + 40]}'")
        token = match.group(1) or match.group(2) or match.group(3)
        if token:
            tokens.append((token, position))
        position = match.end()

    def fail(index, what):
        offset = tokens[min(index, len(tokens) - 1)][1]
        raise CheckError(f"{path} line {text.count(chr(10), 0, offset) + 1}: {what}")

    def parse_body(index, group, top=False):
        while index < len(tokens):
            word = tokens[index][0]
            if word == "}":
                return index + 1
            if index + 1 >= len(tokens):
                fail(index, "file ends inside a group")
            following = tokens[index + 1][0]
            if following == ":":
                end = index + 2
                while end < len(tokens) and tokens[end][0] != ";":
                    if tokens[end][0] in "{}":
                        fail(end, f"attribute {word} has no semicolon")
                    end += 1
                group.attributes.setdefault(word, []).append(unquote(" ".join(t for t, _ in tokens[index + 2:end])))
                index = end + 1
            elif following == "(":
                end = index + 2
                args = []
                while end < len(tokens) and tokens[end][0] != ")":
                    if tokens[end][0] != ",":
                        args.append(unquote(tokens[end][0]))
                    end += 1
                if end + 1 >= len(tokens):
                    fail(index, f"{word} is not closed")
                after = tokens[end + 1][0]
                if after == "{":
                    child = Group(word, args)
                    group.groups.append(child)
                    index = parse_body(end + 2, child)
                elif after == ";":
                    group.attributes.setdefault(word, []).append(" ".join(args))
                    index = end + 2
                else:
                    group.attributes.setdefault(word, []).append(" ".join(args))
                    index = end + 1
            else:
                fail(index, f"unexpected '{word}'")
        if not top:
            fail(len(tokens) - 1, "file ends inside a group")
        return index

    if len(tokens) < 4 or tokens[0][0] != "library" or tokens[1][0] != "(":
        raise CheckError(f"{path}: no library group")
    root = Group("root", [])
    parse_body(0, root, top=True)
    if len(root.groups) != 1 or root.attributes:
        raise CheckError(f"{path}: text outside the library group")
    return root.groups[0]


def model_pins(library, path):
    """Direction, clock flag and arcs (related pin, timing type) of every bit of the cell jade."""
    cells = [group for group in library.groups if group.kind == "cell" and group.args == ["jade"]]
    if len(cells) != 1:
        raise CheckError(f"{path}: no single cell jade")
    types = {}
    for group in library.groups:
        if group.kind == "type" and group.args:
            types[group.args[0]] = (int(group.first("bit_from", 0)), int(group.first("bit_to", 0)))

    def arcs(group):
        found = []
        for timing in (child for child in group.groups if child.kind == "timing"):
            kind = timing.first("timing_type", "combinational")
            related = timing.first("related_pin", "")
            for pin in related.split():
                found.append((pin, kind))
            if not related:
                found.append(("", kind))
        return found

    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            pins[group.args[0]] = {"direction": group.first("direction", ""),
                                   "clock": group.first("clock", "false") == "true", "arcs": arcs(group)}
        elif group.kind == "bus":
            name = group.args[0]
            bus_type = group.first("bus_type")
            if bus_type not in types:
                raise CheckError(f"{path}: bus {name} has no type")
            first, last = types[bus_type]
            shared = arcs(group)
            bits = {child.args[0]: child for child in group.groups if child.kind == "pin"}
            for bit in range(min(first, last), max(first, last) + 1):
                member = bits.get(f"{name}[{bit}]")
                pins[f"{name}[{bit}]"] = {
                    "direction": (member.first("direction") if member else None) or group.first("direction", ""),
                    "clock": False, "arcs": shared + (arcs(member) if member else [])}
            unknown = set(bits) - {f"{name}[{bit}]" for bit in range(min(first, last), max(first, last) + 1)}
            if unknown:
                raise CheckError(f"{path}: bus {name} holds pins outside its range: {sorted(unknown)[:5]}")
        elif group.kind == "bundle":
            raise CheckError(f"{path}: bundle {group.args[0]} is not expected in the model")
    return pins


# checks

def check_lef(args, config, ports, failures, notes):
    macro = read_macro_lef(args.lef, "jade")
    die = read_die(args.def_file)
    width, height = macro["size"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    notes.append(f"lef: {width:.3f} x {height:.3f} um, {len(macro['pins'])} pins; final die {die_width:.3f} x {die_height:.3f} um")
    if abs(width - die_width) > TOLERANCE or abs(height - die_height) > TOLERANCE:
        failures.append(f"lef: size {width:.3f} x {height:.3f} um is not the final die, {die_width:.3f} x {die_height:.3f} um")

    edge_layers = {"west": config.get("IO_PLACER_H"), "east": config.get("IO_PLACER_H"),
                   "north": config.get("IO_PLACER_V"), "south": config.get("IO_PLACER_V")}
    if None in edge_layers.values():
        raise CheckError(f"{args.config}: IO_PLACER_H or IO_PLACER_V is not set")

    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    if missing or extra:
        failures.append(f"lef: pins differ from the netlist's ports: missing {missing[:10]}, extra {extra[:10]}")
    sides = {}
    for name, pin in sorted(signals.items()):
        side = expected_side(name)
        if not pin["shapes"]:
            failures.append(f"lef: pin {name} has no shape")
            continue
        for layer, box in pin["shapes"]:
            if layer not in SIGNAL_LAYERS:
                failures.append(f"lef: pin {name} has a shape on {layer}, above the signal layers")
            if box[0] < -TOLERANCE or box[1] < -TOLERANCE or box[2] > width + TOLERANCE or box[3] > height + TOLERANCE:
                failures.append(f"lef: pin {name} reaches outside the outline")
        touched = set()
        for layer, box in pin["shapes"]:
            if abs(box[0]) < TOLERANCE:
                touched.add("west")
            if abs(box[2] - width) < TOLERANCE:
                touched.add("east")
            if abs(box[1]) < TOLERANCE:
                touched.add("south")
            if abs(box[3] - height) < TOLERANCE:
                touched.add("north")
        if side is None:
            failures.append(f"lef: pin {name} belongs to no side of the port plan")
            continue
        if side not in touched:
            where = f"the {' and '.join(sorted(touched))} edge" if touched else "no edge"
            failures.append(f"lef: pin {name} is on {where}, not on the {side} edge")
            continue
        sides[side] = sides.get(side, 0) + 1
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if layers != [edge_layers[side]]:
            failures.append(f"lef: pin {name} on the {side} edge is on {' '.join(layers)}, not {edge_layers[side]}")
    notes.append("lef: pins by side " + ", ".join(f"{side} {count}" for side, count in sorted(sides.items())))

    for name, use in SUPPLIES.items():
        pin = macro["pins"].get(name)
        if pin is None or pin["use"] != use:
            failures.append(f"lef: no {use.lower()} pin {name}")
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        notes.append(f"lef: supply {name} on {' '.join(layers)}, {len(pin['shapes'])} shapes")
        if layers != [SUPPLY_LAYER]:
            failures.append(f"lef: supply {name} is on {' '.join(layers) or 'no layer'}, not on {SUPPLY_LAYER} alone")

    obstructed = {layer for layer, _ in macro["obstructions"]}
    open_layers = [layer for layer in SIGNAL_LAYERS if layer not in obstructed]
    if open_layers:
        failures.append(f"lef: no obstruction on {' '.join(open_layers)}")


def check_netlist(args, netlist, failures, notes):
    others = [name for name in netlist["modules"] if name != "jade"]
    if others or netlist["modules"].count("jade") != 1:
        failures.append(f"netlist: modules besides one jade: {others[:10]}")
    kit = read_cell_lefs(args.cell_lef)
    memories = read_cell_lefs(args.memory_lef)
    for memory in MEMORIES:
        if memory not in memories:
            raise CheckError(f"memory {memory} is not in {args.memory_lef}")
    modelled = read_liberty_cells(args.cell_lib)
    instances = netlist["instances"]
    count = sum(len(names) for names in instances.values())
    physical = 0
    for cell, names in sorted(instances.items()):
        if cell in MEMORIES:
            continue
        if cell not in kit:
            failures.append(f"netlist: unknown cell {cell} ({len(names)} of them, first {names[0]}), "
                            "neither a kit cell nor one of the memories")
        elif cell not in modelled:
            if kit[cell] in PHYSICAL_CLASSES:
                physical += len(names)
            else:
                failures.append(f"netlist: kit cell {cell} has no timing model ({names[0]})")
    memory_counts = ", ".join(f"{len(instances.get(memory, []))} {memory}" for memory in MEMORIES)
    notes.append(f"netlist: {count} instances of {len(instances)} cells, {memory_counts}, "
                 f"{physical} fill and tap cells")


def check_models(args, netlist, failures, notes):
    ports = netlist["ports"]
    unread = sorted(port for port, direction in ports.items()
                    if direction == "input" and port not in netlist["referenced"])
    notes.append(f"models: inputs that no cell reads, so with no arcs: {' '.join(unread) or 'none'}")
    for path in args.model:
        label = path.rsplit("/", 1)[-1]
        library = read_liberty(path)
        pins = model_pins(library, path)
        supplies = {group.args[0]: group.first("pg_type", "") for cell in library.groups
                    if cell.kind == "cell" and cell.args == ["jade"] for group in cell.groups if group.kind == "pg_pin"}
        if supplies != {"VDD": "primary_power", "VSS": "primary_ground"}:
            failures.append(f"{label}: supply pins are {supplies or 'missing'}, not VDD primary_power and VSS primary_ground")
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports))
        if missing or extra:
            failures.append(f"{label}: pins differ from the netlist's ports: missing {missing[:10]}, extra {extra[:10]}")
        checked = 0
        for port, direction in sorted(ports.items()):
            if port not in pins:
                continue
            pin = pins[port]
            if pin["direction"] != direction:
                failures.append(f"{label}: {port} is {pin['direction'] or 'without direction'}, the netlist says {direction}")
            kinds = {}
            for related, kind in pin["arcs"]:
                kinds.setdefault(related, set()).add(kind)
            checks = {related: {kind for kind in found if re.match(r"(setup|hold|recovery|removal|skew|nochange)", kind)}
                      for related, found in kinds.items()}
            checked += 1

            if port in CLOCKS:
                if not pin["clock"]:
                    failures.append(f"{label}: clock pin {port} is not marked as a clock")
                if not {"min_clock_tree_path", "max_clock_tree_path"} <= kinds.get("", set()):
                    failures.append(f"{label}: clock pin {port} has no clock tree insertion delay")
                if "minimum_period" not in kinds.get(port, set()):
                    failures.append(f"{label}: clock pin {port} has no minimum period")
                continue
            if port in RESETS or port in STATIC_INPUTS:
                if pin["arcs"]:
                    failures.append(f"{label}: {port} should carry no arcs, has {sorted(set(pin['arcs']))[:4]}")
                continue
            clocks = port_clocks(port)
            if clocks is None:
                failures.append(f"{label}: port {port} has no clock in the port plan")
                continue
            if direction == "input":
                if port in unread:
                    continue
                for clock in sorted(clocks):
                    found = checks.get(clock, set())
                    for check in ("setup", "hold"):
                        if not any(kind.startswith(check + "_") for kind in found):
                            failures.append(f"{label}: input {port} has no {check} arc against {clock}")
                wrong = sorted(f"{kind} from {related or 'nothing'}" for related, found in kinds.items()
                               for kind in found if related not in clocks or not re.match(r"(setup|hold)_", kind))
                if wrong:
                    failures.append(f"{label}: input {port} has arcs other than setup and hold against "
                                    f"{' '.join(sorted(clocks))}: {wrong[:4]}")
            else:
                for clock in sorted(clocks):
                    if not kinds.get(clock, set()) & {"rising_edge", "falling_edge"}:
                        failures.append(f"{label}: output {port} has no clock-to-output arc from {clock}")
                wrong = sorted(f"{kind} from {related or 'nothing'}" for related, found in kinds.items()
                               for kind in found if related not in clocks or kind not in ("rising_edge", "falling_edge"))
                if wrong:
                    failures.append(f"{label}: output {port} has arcs other than clock-to-output from "
                                    f"{' '.join(sorted(clocks))}: {wrong[:4]}")
        notes.append(f"{label}: {len(pins)} pins, {checked} checked for their arcs")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, whose die the LEF must match")
    parser.add_argument("--config", required=True, help="flow settings with the pin layers")
    parser.add_argument("--model", nargs="+", required=True, help="Liberty models of the macro")
    parser.add_argument("--cell-lef", nargs="+", required=True, help="LEF files of the kit's cells")
    parser.add_argument("--memory-lef", nargs="+", required=True, help="LEF files of the two memories")
    parser.add_argument("--cell-lib", nargs="+", required=True, help="Liberty files of the kit's cells at one corner")
    args = parser.parse_args()

    failures = []
    notes = []
    try:
        config = read_config(args.config)
        netlist = read_netlist(args.netlist)
        notes.append(f"netlist: {len(netlist['ports'])} ports")
        check_netlist(args, netlist, failures, notes)
        check_lef(args, config, netlist["ports"], failures, notes)
        check_models(args, netlist, failures, notes)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    for note in notes:
        print(note)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"views: {len(failures)} failures")
        return 1
    print("views: LEF, netlist and models agree with the layout and the port plan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
