#!/usr/bin/env python3
"""Spare cell inventory of a layout, by group and cell type.

A spare gate is free while its output drives nothing, and a spare flop while
its D still comes from its group's tie. Each group's cells must keep the master
and place of the base, which a metal-only change never alters.
"""
import argparse
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from check_floorplan import CheckError, read_def  # noqa: E402

KINDS = ["inv", "buf", "nand", "nor", "aoi", "oai", "xor", "flop", "tie"]


def inventory(path):
    design = read_def(path)
    net_of = {}
    for net, entries in design["nets"].items():
        for inst, pin in entries:
            if inst != "__layers__":
                net_of[(inst, pin)] = net
    groups = defaultdict(dict)
    for name, component in design["components"].items():
        match = re.match(r"(spare_(?:g|regs)\d+)_(\w+?)(?:_[a-z])?$", name)
        if not match:
            continue
        group, kind = match.groups()
        if kind.startswith("tie"):
            kind = "tie"
        if kind == "flop":
            free = net_of.get((name, "D"), "") == f"{group}_low"
        elif kind == "tie":
            free = True
        else:
            free = (name, "Y") not in net_of
        groups[group][name] = dict(component, kind=kind, free=free)
    return groups


def table(groups):
    totals = {"free": defaultdict(int), "used": defaultdict(int)}
    rows = []
    for group in sorted(groups):
        cells = groups[group]
        free = defaultdict(int)
        used = defaultdict(int)
        for cell in cells.values():
            (free if cell["free"] else used)[cell["kind"]] += 1
        for kind in KINDS:
            totals["free"][kind] += free[kind]
            totals["used"][kind] += used[kind]
        x = min(c["x"] for c in cells.values())
        y = min(c["y"] for c in cells.values())
        domain = "fabric_clk" if group.startswith("spare_regs") else "core_clk"
        rows.append([group, f"{x:.2f}", f"{y:.2f}", domain] + [f"{free[k]}/{free[k] + used[k]}" for k in KINDS])
    return rows, totals


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="layout as DEF")
    parser.add_argument("--base", help="the base's DEF, whose spare cells must be in the same places")
    parser.add_argument("--csv", help="write the table by group here")
    args = parser.parse_args()
    try:
        groups = inventory(args.def_file)
        base = inventory(args.base) if args.base else None
    except CheckError as error:
        print(f"FAIL {error}")
        return 1
    if not groups:
        print(f"FAIL {args.def_file}: no spare cells")
        return 1

    failures = []
    if base is not None:
        for group, cells in base.items():
            for name, cell in cells.items():
                now = groups.get(group, {}).get(name)
                if now is None:
                    failures.append(f"{name} is missing")
                elif (now["master"], now["x"], now["y"], now["orient"]) != \
                        (cell["master"], cell["x"], cell["y"], cell["orient"]):
                    failures.append(f"{name} changed from {cell['master']} at {cell['x']} {cell['y']}")

    rows, totals = table(groups)
    header = ["group", "x_um", "y_um", "clock"] + [f"{k}_free/all" for k in KINDS]
    if args.csv:
        with open(args.csv, "w") as handle:
            handle.write(f"# spare inventory of {args.def_file}, written by scripts/spare_inventory.py\n")
            handle.write(",".join(header) + "\n")
            for row in rows:
                handle.write(",".join(row) + "\n")
    regs = [r for r in rows if r[0].startswith("spare_regs")]
    print(f"{len(rows)} groups ({len(regs)} over the register block), "
          f"{sum(len(c) for c in groups.values())} cells")
    print("type   free  used")
    for kind in KINDS:
        print(f"{kind:6} {totals['free'][kind]:5} {totals['used'][kind]:5}")
    print("register block groups, free of each type:")
    for kind in KINDS:
        free = sum(int(r[4 + KINDS.index(kind)].split("/")[0]) for r in regs)
        print(f"  {kind:6} {free}")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL: {len(failures)} spare cells moved, resized or removed")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
