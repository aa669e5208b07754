#!/usr/bin/env python3
"""Hold a placed JADE layout and the flow's settings to the floorplan and scan targets."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LEFS = [
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/fakeram_256x64.lef",
    "lef/fakeregfile_32x46.lef",
]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TOP_SIGNAL_LAYER = "M7"
SLVT_SHARE_LIMIT = 0.32
SCAN_CHAINS = 16
FABRIC_CHAIN = 15
UTILIZATION_TOLERANCE = 0.01
ASPECT_TOLERANCE = 0.003
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

SIDES = [
    (re.compile(r"^s_axis_"), "west"),
    (re.compile(r"^m_axis_"), "east"),
    (re.compile(r"^(ahb_|irq$)"), "north"),
    (re.compile(r"^(core_clk|fabric_clk|core_rst_n|fabric_rst_n|scan_en|test_mode|scan_in|scan_out)"), "south"),
]


class CheckError(Exception):
    pass


def read_config(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def read_lef(paths):
    """Size, class and signal pin boxes of every macro, in microns."""
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for block in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = block.group(1), block.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            if not size or not kind:
                raise CheckError(f"{path}: macro {name} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    continue
                boxes = [tuple(float(v) for v in rect.groups())
                         for rect in re.finditer(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2))]
                pins[pin.group(1)] = boxes
            macros[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                            "class": kind.group(1), "pins": pins}
    return macros


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = [int(v) / scale for v in die.groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise CheckError(f"{path}: no {name} section")
        return [s.strip() for s in match.group(1).split(";") if s.strip()]

    components = {}
    for statement in section("COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        if not match:
            raise CheckError(f"{path}: unreadable component: {statement[:80]}")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        if not place:
            raise CheckError(f"{path}: component {match.group(1)} is not placed")
        components[unescape(match.group(1))] = {
            "master": match.group(2), "status": place.group(1),
            "x": int(place.group(2)) / scale, "y": int(place.group(3)) / scale, "orient": place.group(4)}
    design["components"] = components

    pins = {}
    for statement in section("PINS"):
        match = re.match(r"- (\S+) \+ NET (\S+)(.*)", statement, re.S)
        if not match:
            raise CheckError(f"{path}: unreadable pin: {statement[:80]}")
        layers = re.findall(r"\+ LAYER (\w+)", match.group(3))
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(3))
        special = "SPECIAL" in match.group(3)
        direction = re.search(r"\+ DIRECTION (\w+)", match.group(3))
        if not place:
            raise CheckError(f"{path}: pin {match.group(1)} is not placed")
        pins[unescape(match.group(1))] = {"net": unescape(match.group(2)), "layers": layers, "special": special,
                                          "direction": direction.group(1) if direction else "",
                                          "x": int(place.group(1)) / scale, "y": int(place.group(2)) / scale}
    design["pins"] = pins

    nets = {}
    for statement in section("NETS"):
        match = re.match(r"- (\S+)(.*)", statement, re.S)
        if not match:
            raise CheckError(f"{path}: unreadable net: {statement[:80]}")
        body = match.group(2).split("+")[0]
        nets[unescape(match.group(1))] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", body)]
        routed = re.findall(r"(?:ROUTED|NEW) (\w+)", match.group(2))
        nets[unescape(match.group(1))].append(("__layers__", routed))
    design["nets"] = nets

    special_layers = set()
    for statement in section("SPECIALNETS"):
        special_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
    design["special_layers"] = special_layers
    return design


def oriented_box(macro, orient, x, y):
    width, height = macro["width"], macro["height"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_edge(macro, orient):
    """The macro edge that its signal pins lie on once placed."""
    xs = [(box[0] + box[2]) / 2 for boxes in macro["pins"].values() for box in boxes]
    if not xs:
        return None
    middle = sum(xs) / len(xs)
    edge = "west" if middle < macro["width"] / 2 else "east"
    if orient in ("FN", "S"):
        edge = {"west": "east", "east": "west"}[edge]
    return edge


def check(args):
    failures = []
    notes = []
    config = read_config(args.config)
    macros = read_lef([os.path.join(PLATFORM_DIR, lef) for lef in LEFS])
    design = read_def(args.def_file)
    components = design["components"]

    for key in ("JADE_UTILIZATION", "JADE_ASPECT", "JADE_CORE_MARGIN", "JADE_MACRO_HALO",
                "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "JADE_SCAN_CHAINS"):
        if key not in config:
            raise CheckError(f"{args.config}: {key} is not set")

    # outline
    margin = float(config["JADE_CORE_MARGIN"])
    die = design["die"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    core_area = core_width * core_height
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    aspect = die_width / die_height
    target_aspect = float(config["JADE_ASPECT"])
    notes.append(f"die {die_width:.3f} x {die_height:.3f} um ({die_width * die_height:.1f} um2), aspect {aspect:.4f}")
    notes.append(f"core {core_width:.3f} x {core_height:.3f} um ({core_area:.1f} um2)")
    if abs(aspect - target_aspect) > ASPECT_TOLERANCE:
        failures.append(f"die aspect {aspect:.4f} is not {target_aspect}")

    # The die and the core both lie on the site and row grid.
    for name, length, pitch in (("die width", die_width, SITE_WIDTH), ("die height", die_height, ROW_HEIGHT),
                                ("core width", core_width, SITE_WIDTH), ("core height", core_height, ROW_HEIGHT),
                                ("core margin", margin, ROW_HEIGHT)):
        steps = length / pitch
        if abs(steps - round(steps)) > 1e-3:
            failures.append(f"{name} {length:.3f} um is not a whole number of {pitch} um steps")

    def cell_area(master):
        if master not in macros:
            raise CheckError(f"no LEF size for {master}")
        return macros[master]["width"] * macros[master]["height"]

    # utilization
    target = float(config["JADE_UTILIZATION"])
    if args.netlist:
        synthesized = 0.0
        with open(args.netlist) as handle:
            for line in handle:
                match = re.match(r"^\s+(\w+_ASAP7_75t_\w+|fakeram_256x64|fakeregfile_32x46)\s+\S+\s*\(", line)
                if match:
                    synthesized += cell_area(match.group(1))
        if synthesized == 0.0:
            raise CheckError(f"{args.netlist}: no cells found")
        start = synthesized / core_area
        notes.append(f"starting utilization {start:.3f} ({synthesized:.0f} um2 synthesized)")
        if abs(start - target) > UTILIZATION_TOLERANCE:
            failures.append(f"starting utilization {start:.3f} is not {target}")
    placed = sum(cell_area(c["master"]) for c in components.values()
                 if not c["master"].startswith(("FILLER", "DECAP")))
    notes.append(f"{args.stage} utilization {placed / core_area:.3f} (cells without fill and decap, macros and taps included)")
    if placed / core_area > 1.0:
        failures.append(f"{args.stage} utilization {placed / core_area:.3f} is over 1")

    # macros
    inbufs = sorted(n for n, c in components.items() if c["master"] == "fakeram_256x64")
    banks = sorted(n for n, c in components.items() if c["master"] == "fakeregfile_32x46")
    if len(inbufs) != 2 or len(banks) != 8:
        failures.append(f"found {len(inbufs)} input buffers and {len(banks)} banks, not 2 and 8")
    boxes = {}
    for name in inbufs + banks:
        c = components[name]
        boxes[name] = oriented_box(macros[c["master"]], c["orient"], c["x"], c["y"])
        if c["status"] not in ("FIXED", "FIRM"):
            failures.append(f"{name} is {c['status']}, not fixed")
        box = boxes[name]
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            failures.append(f"{name} lies outside the core")
    for name in inbufs:
        c = components[name]
        if abs(boxes[name][0] - core[0]) > 0.1:
            failures.append(f"{name} is not flush with the west core edge")
        if pin_edge(macros[c["master"]], c["orient"]) != "east":
            failures.append(f"{name} ({c['orient']}) does not face its pins east")
    if len(banks) == 8:
        west, east = banks[:4], banks[4:]
        for group, facing in ((west, "east"), (east, "west")):
            xs = {round(boxes[n][0], 3) for n in group}
            if len(xs) != 1:
                failures.append(f"banks {', '.join(group)} are not in one column")
            for name in group:
                c = components[name]
                if pin_edge(macros[c["master"]], c["orient"]) != facing:
                    failures.append(f"{name} ({c['orient']}) does not face its pins {facing}")
        if boxes[west[0]][2] >= boxes[east[0]][0]:
            failures.append("the west bank column is not west of the east column")
    names = list(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                failures.append(f"{first} overlaps {second}")

    # keep-outs
    halo = float(config["JADE_MACRO_HALO"])
    keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo, n) for n, b in boxes.items()]
    intruders = defaultdict(int)
    for name, c in components.items():
        master = macros.get(c["master"])
        if master is None or master["class"] != "CORE" or c["master"].startswith("TAPCELL"):
            continue
        box = oriented_box(master, c["orient"], c["x"], c["y"])
        for k in keepouts:
            if box[0] < k[2] - 1e-3 and k[0] < box[2] - 1e-3 and box[1] < k[3] - 1e-3 and k[1] < box[3] - 1e-3:
                intruders[k[4]] += 1
    for name, count in sorted(intruders.items()):
        failures.append(f"{count} cells lie inside the halo of {name}")

    # pins
    channel = None
    if len(inbufs) == 2:
        low, high = sorted(inbufs, key=lambda n: boxes[n][1])
        channel = (boxes[low][3], boxes[high][1])
    for name, pin in design["pins"].items():
        if pin["special"]:
            if any(layer != "M9" for layer in pin["layers"]):
                failures.append(f"supply pin {name} is not on M9")
            continue
        side = next((s for pattern, s in SIDES if pattern.search(name)), None)
        if side is None:
            failures.append(f"port {name} has no side")
            continue
        at = {"west": abs(pin["x"] - die[0]) < 0.5, "east": abs(pin["x"] - die[2]) < 0.5,
              "south": abs(pin["y"] - die[1]) < 0.5, "north": abs(pin["y"] - die[3]) < 0.5}
        if not at[side]:
            failures.append(f"port {name} is not on the {side} edge")
        if side == "west" and channel and not channel[0] <= pin["y"] <= channel[1]:
            failures.append(f"port {name} is outside the channel between the input buffers")
        for layer in pin["layers"]:
            if LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_SIGNAL_LAYER):
                failures.append(f"port {name} is on {layer}, above {TOP_SIGNAL_LAYER}")

    # routing layers
    if LAYER_ORDER.index(config["MAX_ROUTING_LAYER"]) > LAYER_ORDER.index(TOP_SIGNAL_LAYER):
        failures.append(f"MAX_ROUTING_LAYER {config['MAX_ROUTING_LAYER']} is above {TOP_SIGNAL_LAYER}")
    for net, entries in design["nets"].items():
        layers = dict(entries).get("__layers__", [])
        above = [l for l in layers if l in LAYER_ORDER and LAYER_ORDER.index(l) > LAYER_ORDER.index(TOP_SIGNAL_LAYER)]
        if above:
            failures.append(f"net {net} is routed on {above[0]}")
    for layer in ("M8", "M9"):
        if layer not in design["special_layers"]:
            failures.append(f"the power grid has no {layer} straps")

    # threshold voltage share
    cells = [c["master"] for c in components.values() if macros.get(c["master"], {}).get("class") == "CORE"
             and not c["master"].startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for m in cells if m.endswith("_SL"))
    share = slvt / len(cells)
    notes.append(f"SLVT share {share:.3f} of {len(cells)} cells")
    if share > SLVT_SHARE_LIMIT:
        failures.append(f"SLVT share {share:.3f} is over {SLVT_SHARE_LIMIT}")

    failures.extend(check_chains(design, macros, int(config["JADE_SCAN_CHAINS"]), notes))
    return failures, notes


def check_chains(design, macros, chain_count, notes):
    failures = []
    components = design["components"]
    driver = {}
    readers = defaultdict(list)
    net_of = {}
    for net, entries in design["nets"].items():
        for inst, pin in entries:
            if inst == "__layers__":
                continue
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    readers[net].append(("PIN", pin))
            elif pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"):
                driver[net] = (inst, pin)
            else:
                readers[net].append((inst, pin))

    def through_buffers(net):
        """Readers of a net, looking through buffers and inverters."""
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            for inst, pin in readers.get(current, []):
                master = components.get(inst, {}).get("master", "")
                if master.startswith(("BUF", "INV", "HB", "CKINV", "CKBUF")) and pin == "A":
                    nxt = net_of.get((inst, "Y"))
                    if nxt:
                        pending.append(nxt)
                else:
                    found.append((inst, pin))
        return found

    def source_port(net, depth=0):
        while depth < 200:
            inst, pin = driver.get(net, (None, None))
            if inst is None:
                return None
            if inst == "PIN":
                return pin
            master = components[inst]["master"]
            upstream = "CLK" if master.startswith("ICG") else "A"
            net = net_of.get((inst, upstream))
            if net is None:
                return None
            depth += 1
        return None

    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    if not scan_flops:
        return ["no scan flops in the layout"]
    clock_of = {}
    for flop in scan_flops:
        net = net_of.get((flop, "CLK"))
        clock_of[flop] = source_port(net) if net else None
    unclocked = [f for f in scan_flops if clock_of[f] not in ("core_clk", "fabric_clk")]
    if unclocked:
        failures.append(f"{len(unclocked)} scan flops reach no clock port, such as {unclocked[0]}")

    def first_stage(flop):
        net = net_of.get((flop, "D"))
        source = driver.get(net, (None, None))[0] if net else None
        return (source in scan_flops or components.get(source, {}).get("master", "").startswith("DFF")) and \
            clock_of.get(source) not in (None, clock_of[flop])

    seen = set()
    for chain in range(chain_count):
        port = f"scan_in[{chain}]"
        net = design["pins"].get(port, {}).get("net")
        if net is None:
            failures.append(f"chain {chain}: no port {port}")
            continue
        flops = []
        while True:
            loads = [(i, p) for i, p in through_buffers(net) if p == "SI" and i in scan_flops]
            if len(loads) != 1:
                break
            flop = loads[0][0]
            if flop in seen:
                failures.append(f"chain {chain}: {flop} is stitched twice")
                break
            seen.add(flop)
            flops.append(flop)
            net = net_of.get((flop, "QN"))
            if net is None:
                break
        ends = [p for i, p in through_buffers(net) if i == "PIN"] if net else []
        if f"scan_out[{chain}]" not in ends:
            failures.append(f"chain {chain}: does not reach scan_out[{chain}] after {len(flops)} flops")
            continue
        clocks = {clock_of[f] for f in flops}
        wanted = "fabric_clk" if chain == FABRIC_CHAIN else "core_clk"
        if clocks != {wanted}:
            failures.append(f"chain {chain}: clocks {sorted(c or 'none' for c in clocks)}, not {wanted}")
        if flops and first_stage(flops[-1]):
            failures.append(f"chain {chain}: ends on the synchroniser stage {flops[-1]}")
        notes.append(f"chain {chain}: {len(flops)} flops on {wanted}")
    missing = scan_flops - seen
    if missing:
        failures.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")

    enables = {i for i, p in through_buffers(design["pins"].get("scan_en", {}).get("net", "")) if p == "SE"}
    if scan_flops - enables:
        failures.append(f"{len(scan_flops - enables)} scan flops do not take scan_en")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or final layout as DEF")
    parser.add_argument("config", help="the flow's config.mk")
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    parser.add_argument("--stage", default="placed", help="the layout's stage, for the report")
    args = parser.parse_args()
    try:
        failures, notes = check(args)
    except (OSError, CheckError, ValueError, KeyError, ZeroDivisionError) as error:
        print(f"check_floorplan: cannot check: {error}")
        return 2
    for note in notes:
        print(note)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{'FAIL' if failures else 'PASS'}: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
