#!/usr/bin/env python3
"""Proves that an SLVT cell and its LVT twin have the same footprint in the kit's LEF.

A threshold-voltage swap on a routed database keeps every wire only if the two
masters have the same size, site, symmetry, pins and obstructions. Implant
layers are the one allowed difference: the SLVT cell's SLVTN and SLVTP shapes
must sit exactly where the LVT cell's LVTN and LVTP shapes are.

    vt_footprints.py --tech TECH.lef --lvt L.lef --slvt SL.lef [--cells masters.txt]
"""
import argparse
import re
import sys
from collections import Counter

LVT_SUFFIX = "_ASAP7_75t_L"
SLVT_SUFFIX = "_ASAP7_75t_SL"
SHAPES = ("RECT", "POLYGON", "PATH")


class LefError(Exception):
    pass


def statements(path):
    """The file's statements as (words, closed), where closed tells a ';' ended it.

    MACRO, PIN, PORT, OBS, END and the technology LEF's LAYER openers stand on
    a line of their own without ';'. A shape or a quoted string may run over
    several lines.
    """
    with open(path) as handle:
        text = handle.read()
    words = []
    for token in re.findall(r'"[^"]*"|#[^\n]*|;|\n|[^\s;"]+', text):
        if token.startswith("#"):
            continue
        if token == ";":
            if not words:
                raise LefError(f"{path}: empty statement")
            yield words, True
            words = []
        elif token == "\n":
            if words and words[0] not in SHAPES:
                yield words, False
                words = []
        else:
            words.append(token)
    if words:
        raise LefError(f"{path}: statement without ';' at the end: {' '.join(words)}")


def layer_types(path):
    """Layer name to TYPE, from a technology LEF."""
    types = {}
    layer = None
    for words, closed in statements(path):
        if words[0] == "LAYER" and not closed and len(words) == 2:
            layer = words[1]
        elif words[0] == "TYPE" and closed and layer is not None:
            types[layer] = words[1]
        elif words[0] == "END" and not closed and words[1:] == [layer]:
            layer = None
    if not types:
        raise LefError(f"{path}: no layers found")
    return types


def read_macros(path):
    """Every macro as a dict of its statements, pins and obstruction shapes."""
    macros = {}
    macro = pin = None
    section = None
    layer = None
    for words, closed in statements(path):
        head = words[0]
        if head == "MACRO":
            macro = {"name": words[1], "header": [], "pins": {}, "obs": []}
            macros[words[1]] = macro
            continue
        if macro is None:
            continue
        if head == "END" and len(words) == 2:
            if pin is not None and words[1] == pin["name"]:
                pin = None
            elif words[1] == macro["name"]:
                macro = None
            else:
                raise LefError(f"{path}: END {words[1]} inside macro {macro['name']}")
            continue
        if head == "END":
            section = None
            continue
        if head == "PIN":
            pin = {"name": words[1], "header": [], "shapes": []}
            macro["pins"][words[1]] = pin
            continue
        if head in ("PORT", "OBS"):
            section = head
            layer = None
            continue
        if section is not None:
            target = pin["shapes"] if section == "PORT" else macro["obs"]
            if head == "LAYER":
                layer = words[1]
            elif head in ("RECT", "POLYGON", "PATH") and layer is None:
                raise LefError(f"{path}: {head} before any LAYER in {macro['name']}")
            else:
                target.append((layer, numbers(words)))
            continue
        if pin is not None:
            pin["header"].append(numbers(words))
        else:
            macro["header"].append(numbers(words))
    if macro is not None:
        raise LefError(f"{path}: macro {macro['name']} has no END")
    if not macros:
        raise LefError(f"{path}: no macros found")
    return macros


def numbers(words):
    """Words with their numbers as values, so that 0.07 and 0.070 agree."""
    values = []
    for word in words:
        try:
            values.append(round(float(word), 6))
        except ValueError:
            values.append(word)
    return tuple(values)


def rename_vt(words, old, new):
    return tuple(word[:-len(old)] + new if isinstance(word, str) and word.endswith(old) else word for word in words)


def compare(lvt, slvt, types):
    """Differences between an LVT macro and its SLVT twin, as sentences."""
    name = slvt["name"]
    faults = []

    # FOREIGN names the cell itself, so it is read with the LVT name.
    lvt_header = Counter(lvt["header"])
    slvt_header = Counter(rename_vt(words, SLVT_SUFFIX, LVT_SUFFIX) for words in slvt["header"])
    for words in sorted(set((lvt_header - slvt_header) + (slvt_header - lvt_header)), key=repr):
        faults.append(f"{name}: header statement {' '.join(map(str, words))} is in one flavour only")
    if not any(words[0] == "SIZE" for words in lvt_header):
        faults.append(f"{name}: no SIZE")

    for pin_name in sorted(set(lvt["pins"]) | set(slvt["pins"])):
        if pin_name not in lvt["pins"] or pin_name not in slvt["pins"]:
            faults.append(f"{name}: pin {pin_name} is in one flavour only")
            continue
        lvt_pin, slvt_pin = lvt["pins"][pin_name], slvt["pins"][pin_name]
        if Counter(lvt_pin["header"]) != Counter(slvt_pin["header"]):
            faults.append(f"{name}: pin {pin_name} differs in direction, use or antenna data")
        if not lvt_pin["shapes"]:
            faults.append(f"{name}: pin {pin_name} has no shapes")
        if Counter(lvt_pin["shapes"]) != Counter(slvt_pin["shapes"]):
            faults.append(f"{name}: pin {pin_name} has different shapes")

    # Implant shapes are compared after the SLVT layer names are read as LVT.
    implant = {layer for layer, kind in types.items() if kind == "IMPLANT"}
    lvt_obs = Counter(lvt["obs"])
    slvt_obs = Counter()
    for layer, words in slvt["obs"]:
        if layer in implant and layer.startswith("SLVT"):
            layer = layer[1:]
        slvt_obs[(layer, words)] += 1
    if lvt_obs != slvt_obs:
        changed = (lvt_obs - slvt_obs) + (slvt_obs - lvt_obs)
        layers = sorted({str(layer) for layer, words in changed})
        faults.append(f"{name}: obstructions differ on {', '.join(layers)}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--tech", required=True, help="technology LEF, for the layer types")
    parser.add_argument("--lvt", required=True, help="LVT cell LEF")
    parser.add_argument("--slvt", required=True, help="SLVT cell LEF")
    parser.add_argument("--cells", help="SLVT masters to check, one a line (default: every SLVT master)")
    args = parser.parse_args()

    try:
        types = layer_types(args.tech)
        lvt_macros = read_macros(args.lvt)
        slvt_macros = read_macros(args.slvt)
        if args.cells:
            with open(args.cells) as handle:
                wanted = sorted({line.strip() for line in handle if line.strip()})
            if not wanted:
                raise LefError(f"{args.cells}: no masters listed")
        else:
            wanted = sorted(slvt_macros)
    except (OSError, LefError, IndexError) as error:
        print(f"vt_footprints: cannot check: {error}")
        return 2

    faults = []
    checked = 0
    for slvt_name in wanted:
        if not slvt_name.endswith(SLVT_SUFFIX):
            faults.append(f"{slvt_name}: not an SLVT master")
            continue
        lvt_name = slvt_name[:-len(SLVT_SUFFIX)] + LVT_SUFFIX
        if slvt_name not in slvt_macros:
            faults.append(f"{slvt_name}: not in {args.slvt}")
            continue
        if lvt_name not in lvt_macros:
            faults.append(f"{slvt_name}: no twin {lvt_name} in {args.lvt}")
            continue
        faults.extend(compare(lvt_macros[lvt_name], slvt_macros[slvt_name], types))
        checked += 1

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{checked} of {len(wanted)} SLVT masters compared with their LVT twins")
    print(f"{'FAIL' if faults else 'PASS'}: {len(faults)} differences")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
