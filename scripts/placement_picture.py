#!/usr/bin/env python3
"""Placement picture of a JADE layout, each unit's cells in its own colour."""

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

# units in data-flow order
UNITS = [
    ("stream input, buffers", re.compile(r"u_stream_in\.|u_inbuf\d"), 0xE69F00),
    ("covariance, banks", re.compile(r"u_cov\.|u_bank\d"), 0x56B4E9),
    ("engine 0", re.compile(r"engines\[0\]\."), 0x009E73),
    ("engine 1", re.compile(r"engines\[1\]\."), 0xCC79A7),
    ("output unit", re.compile(r"u_out\."), 0xD55E00),
    ("register block", re.compile(r"u_regs\."), 0x0072B2),
]
SPARE_NAME = re.compile(r"^(spare_(?:g|regs)\d+)_")
SPARE_COLOURS = {"core": 0x009E73, "regs": 0x0072B2, "used": 0xD55E00}
SPARE_LEGEND = {"core": "spare group, core_clk", "regs": "spare group, fabric_clk", "used": "spare cell in use"}
OTHER_NAME = "clock tree, other"
OTHER_COLOUR = 0xB8B8B8
MACRO_MASTERS = ("fakeram_256x64", "fakeregfile_32x46")
PHYSICAL_MASTERS = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# text sizes in um, and the width of one character of the drawn font as a
# share of its size
LABEL_SIZE = 3.6
LEGEND_SIZE = 3.2
CHARACTER_WIDTH = 0.87

# Nets this wide (enables, resets, selects) would pull cells into the wrong
# unit, so connectivity is followed only through narrower ones.
MAX_NET_PINS = 24
IGNORED_PINS = {"CLK", "GCLK", "SE", "SI"}
IGNORED_NETS = re.compile(r"^(clknet|core_clk|fabric_clk|scan_en|core_rst_n|fabric_rst_n)")

PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    start = text.find("\n" + name + " ")
    end = text.find("\nEND " + name, start)
    if start < 0 or end < 0:
        sys.exit(f"placement_picture: no {name} section")
    return text[text.index("\n", start + 1):end]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / dbu for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    components = []
    for statement in section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        placed = PLACEMENT.search(statement)
        if not placed:
            continue
        name = words[1].replace("\\", "")
        x, y = int(placed.group(1)) / dbu, int(placed.group(2)) / dbu
        components.append((name, words[2], x, y, placed.group(3)))

    pins = []
    for statement in section(text, "PINS").split(";"):
        if "USE POWER" in statement or "USE GROUND" in statement:
            continue
        placed = PLACEMENT.search(statement)
        if placed:
            pins.append((int(placed.group(1)) / dbu, int(placed.group(2)) / dbu))

    nets = []
    for statement in section(text, "NETS").split(";"):
        head = statement.split("+", 1)[0].split(None, 2)
        if len(head) < 3 or head[0] != "-" or IGNORED_NETS.match(head[1]):
            continue
        members = [component.replace("\\", "") for component, pin in CONNECTION.findall(head[2])
                   if component != "PIN" and pin not in IGNORED_PINS]
        if 2 <= len(members) <= MAX_NET_PINS:
            nets.append(members)
    return die, components, pins, nets


def assign_units(components, nets):
    """Unit of every logic cell: from its name, else from the cells it drives or reads."""
    unit_of = {}
    for name, master, *_ in components:
        for index, (_, pattern, _) in enumerate(UNITS):
            if pattern.match(name):
                unit_of[name] = index
                break
    named = len(unit_of)

    nets_of = collections.defaultdict(list)
    for net in nets:
        for member in net:
            nets_of[member].append(net)

    # Unnamed gates take the most common unit among their assigned neighbours,
    # one ring of nets at a time, so that the nearest registers decide.
    pending = {name for name, master, *_ in components
               if name not in unit_of and name in nets_of and master not in MACRO_MASTERS}
    while pending:
        decided = {}
        for name in pending:
            votes = collections.Counter(unit_of[member] for net in nets_of[name]
                                        for member in net if member in unit_of)
            if votes:
                decided[name] = votes.most_common(1)[0][0]
        if not decided:
            break
        unit_of.update(decided)
        pending.difference_update(decided)
    return unit_of, named


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell sizes, repeated")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    parser.add_argument("--spares", action="store_true",
                        help="draw the logic in grey and the spare groups in colour, used spare cells in red")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    die, components, pins, nets = read_def(args.def_file)
    unit_of, named = assign_units(components, nets)
    die_x0, die_y0, die_x1, die_y1 = die

    view = lay.LayoutView()
    layout = view.cellview(view.create_layout(True)).layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    view.select_cell(top.cell_index(), 0)

    # layers: units, other cells, memories, outlines, text
    layer_colours = []

    def new_layer(colour, hollow=False):
        index = layout.layer(len(layer_colours) + 1, 0)
        layer_colours.append((index, colour, hollow))
        return index

    if args.spares:
        unit_layers = [new_layer(0xD8D8D8) for _ in UNITS]
    else:
        unit_layers = [new_layer(colour) for _, _, colour in UNITS]
    spare_layers = {kind: new_layer(colour) for kind, colour in SPARE_COLOURS.items()}
    other_layer = new_layer(OTHER_COLOUR)
    macro_layers = [new_layer(blend(colour, 0xFFFFFF, 0.55)) for _, _, colour in UNITS]
    outline_layer = new_layer(0x000000, hollow=True)
    mark_layer = new_layer(0x000000)
    text_layer = new_layer(0x000000)

    def label(string, x, y, size=LABEL_SIZE, rotation=db.DTrans.R0, halign=db.HAlign.HAlignLeft):
        text = db.DText(string, db.DTrans(rotation, db.DVector(x, y)))
        text.size = size
        text.halign = halign
        top.shapes(text_layer).insert(text)

    # cells and memories
    counts = collections.Counter()
    missing = set()
    spare_groups = {}
    used = used_spares(args.def_file) if args.spares else set()
    for name, master, x, y, orient in components:
        if PHYSICAL_MASTERS.match(master):
            continue
        group = SPARE_NAME.match(name)
        if args.spares and group and master in sizes:
            width, height = sizes[master]
            box = spare_groups.get(group.group(1), db.DBox())
            spare_groups[group.group(1)] = box + db.DBox(x, y, x + width, y + height)
            if name in used:
                top.shapes(spare_layers["used"]).insert(db.DBox(x, y, x + width, y + height).enlarged(0.8, 0.8))
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        unit = unit_of.get(name)
        if master in MACRO_MASTERS:
            top.shapes(macro_layers[unit]).insert(box)
            top.shapes(outline_layer).insert(box)
            short_name = re.sub(r"^u_(inbuf|bank)(\d+).*", r"\1\2", name).replace("bank", "b")
            label(short_name, box.center().x + 1.4, box.bottom + 1.5, size=3.2, rotation=db.DTrans.R90)
            continue
        counts[unit] += 1
        top.shapes(other_layer if unit is None else unit_layers[unit]).insert(box)
    if missing:
        sys.exit(f"placement_picture: no LEF size for {sorted(missing)[:5]}")

    # Each spare group is drawn as a frame a little larger than its row, so
    # that it shows at the picture's scale.
    for group, box in spare_groups.items():
        kind = "regs" if group.startswith("spare_regs") else "core"
        top.shapes(spare_layers[kind]).insert(box.enlarged(0.6, 0.9))

    # outline and pins
    top.shapes(outline_layer).insert(db.DBox(die_x0, die_y0, die_x1, die_y1))
    places = collections.defaultdict(list)
    for x, y in pins:
        if x <= die_x0 + 1:
            places["west"].append(y)
            mark = db.DBox(die_x0 - 2, y - 0.15, die_x0, y + 0.15)
        elif x >= die_x1 - 1:
            places["east"].append(y)
            mark = db.DBox(die_x1, y - 0.15, die_x1 + 2, y + 0.15)
        elif y <= die_y0 + 1:
            places["south"].append(x)
            mark = db.DBox(x - 0.15, die_y0 - 2, x + 0.15, die_y0)
        else:
            places["north"].append(x)
            mark = db.DBox(x - 0.15, die_y1, x + 0.15, die_y1 + 2)
        top.shapes(mark_layer).insert(mark)

    # Each side's label stands by the middle of its own pins, inside the outline's span.
    middle = {side: sorted(found)[len(found) // 2] for side, found in places.items()}
    for side, string, x in (("west", "stream in", die_x0 - 3.5), ("east", "results out", die_x1 + 7)):
        half = CHARACTER_WIDTH * LABEL_SIZE * len(string) / 2
        y = min(max(middle.get(side, die_y1 / 2), die_y0 + half), die_y1 - half)
        label(string, x, y, rotation=db.DTrans.R90, halign=db.HAlign.HAlignCenter)
    label("AHB-Lite, irq", middle.get("north", die_x1 / 2) - 12, die_y1 + 3, halign=db.HAlign.HAlignRight)
    label("clocks, resets, scan", die_x0, die_y0 - 6.5)

    # legend under the outline
    if args.spares:
        entries = [(SPARE_LEGEND[kind], layer) for kind, layer in spare_layers.items()]
        entries.append(("logic", unit_layers[0]))
    else:
        entries = [(name, unit_layers[index]) for index, (name, _, _) in enumerate(UNITS)]
        entries.append((OTHER_NAME, other_layer))
    x = die_x0
    y = die_y0 - 15
    for name, layer in entries:
        width = 6 + CHARACTER_WIDTH * LEGEND_SIZE * len(name)
        if x + width > die_x1:
            x = die_x0
            y -= 7
        top.shapes(layer).insert(db.DBox(x, y, x + 4, y + 4))
        label(name, x + 6, y + 0.4, size=LEGEND_SIZE)
        x += width + 8

    for index, colour, hollow in layer_colours:
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(index).layer}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 1 if hollow else 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    view.set_config("drop-small-cells", "false")
    view.max_hier()

    target = db.DBox(die_x0 - 12, die_y0 - 30, die_x1 + 12, die_y1 + 10)
    height = round(args.width * target.height() / target.width())
    view.save_image_with_options(args.png_file, args.width, height, 0, 2, 0, target, False)

    print(f"placement picture {args.png_file}: {args.width} x {height} px, {sum(counts.values())} cells, "
          f"{named} placed by name, {counts[None]} in no unit")
    print("cells by unit: " + ", ".join(f"{name} {counts[index]}" for index, (name, _, _) in enumerate(UNITS)))


def used_spares(path):
    """Spare cells that a metal change has taken: a gate that drives a net, or a
    flop whose D no longer comes from its group's tie."""
    with open(path) as handle:
        text = handle.read()
    used = set()
    for statement in section(text, "NETS").split(";"):
        head = statement.split("+", 1)[0].split(None, 2)
        if len(head) < 3 or head[0] != "-":
            continue
        for component, pin in CONNECTION.findall(head[2]):
            group = SPARE_NAME.match(component)
            if not group:
                continue
            if pin == "Y" or (pin == "D" and head[1] != group.group(1) + "_low"):
                used.add(component)
    return used


def blend(colour, other, share):
    channels = [round(((colour >> shift) & 255) * (1 - share) + ((other >> shift) & 255) * share) for shift in (16, 8, 0)]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


if __name__ == "__main__":
    main()
