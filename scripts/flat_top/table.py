#!/usr/bin/env python3
"""Worst slack inside the copies at the top against the block alone, as a table."""
import argparse
import hashlib
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="the run's folder, with a CORNER_MODE folder for each case")
parser.add_argument("--run", help="the run's name, by default the folder's")
parser.add_argument("--netlist", required=True)
parser.add_argument("--spef", nargs="+", required=True, help="CORNER=FILE")
parser.add_argument("--sdc", nargs="+", required=True, help="MODE=FILE")
parser.add_argument("--copies", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--tool", default="OpenSTA")
args = parser.parse_args()
run = args.run or os.path.basename(os.path.normpath(args.out))

LINE = re.compile(r"^slack (\S+) (\S+) (setup|hold) (register|all) (\S+) (-?\d+\.\d+) ps, (\S+) to (\S+)$")
CHECKS = ("setup", "hold")
CLASSES = ("register", "all")


def figures(log, units):
    found = {}
    if not os.path.exists(log):
        sys.exit(f"FAIL table: {log} is missing")
    for line in open(log):
        if line.startswith("slack "):
            match = LINE.match(line.rstrip("\n"))
            if not match:
                sys.exit(f"FAIL table: can't read '{line.strip()}' in {log}")
            corner, mode, check, kind, unit, slack, start, end = match.groups()
            found[(corner, mode, check, kind, unit)] = (float(slack), start, end)
    return found


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 24), b""):
            sha.update(chunk)
    return sha.hexdigest()


rows = []
block = None
for corner in args.corners:
    for mode in args.modes:
        case = os.path.join(args.out, f"{corner}_{mode}")
        alone = figures(os.path.join(case, "block.log"), None)
        top = figures(os.path.join(case, "top.log"), args.copies)
        for check in CHECKS:
            for kind in CLASSES:
                keys = [key for key in alone if key[:4] == (corner, mode, check, kind)]
                if len(keys) != 1:
                    sys.exit(f"FAIL table: {len(keys)} block figures for {corner} {mode} {check} {kind} in {case}")
                block = keys[0][4]
                copies = []
                for copy in args.copies:
                    key = (corner, mode, check, kind, copy)
                    if key not in top:
                        sys.exit(f"FAIL table: no figure for {copy} at {corner} {mode} {check} {kind} in {case}")
                    copies.append((top[key][0], copy, top[key][1], top[key][2]))
                worst = min(copies)
                spread = max(copies)[0] - worst[0]
                rows.append((corner, mode, check, kind, alone[keys[0]], worst, spread))

# inputs
inputs = [("netlist", args.netlist)]
inputs += [(f"SPEF {item.split('=', 1)[0].upper()}", item.split("=", 1)[1]) for item in args.spef]
inputs += [(f"SDC {item.split('=', 1)[0]}", item.split("=", 1)[1]) for item in args.sdc]
hashes = [(name, path, digest(path)) for name, path in inputs]

kinds = {"register": "register to register", "all": "every endpoint"}
text = [f"Flat timing of {len(args.copies)} copies of {block} (run {run})", ""]
text.append(f"{'corner':6} {'mode':5} {'check':5} {'paths':20} {'alone':>9} {'flat':>9} {'loss':>7} {'spread':>6}")
for corner, mode, check, kind, alone, worst, spread in rows:
    text.append(f"{corner:6} {mode:5} {check:5} {kinds[kind]:20} {alone[0]:9.3f} {worst[0]:9.3f} "
                f"{alone[0] - worst[0]:7.3f} {spread:6.3f}")
text.append("")
for name, path, sha in hashes:
    text.append(f"{name:10} {sha}  {path}")
print("\n".join(text))
with open(os.path.join(args.out, "flat_top.txt"), "w") as file:
    file.write("\n".join(text) + "\n")

# reStructuredText
title = f"Flat timing of {len(args.copies)} copies of {block}, run {run}"
rst = [title, "=" * len(title), ""]
rst.append(f"The copies ({', '.join(args.copies)}) were timed flat in {args.tool}, one corner and mode a "
           "session, with each copy's SPEF read under its instance path and the top's own wires ideal. "
           "The block alone was timed on the same netlist and SPEF with its own constraints. Slack is in ps, "
           "and the loss is the block alone's slack less the worst copy's. The spread is the range of the "
           "four copies' figures.")
rst += ["", ".. list-table::", "   :header-rows: 1", ""]
header = ["Corner", "Mode", "Check", "Paths", "Block alone", "Flat, worst copy", "Loss", "Spread"]
rst.append("   * - " + "\n     - ".join(header))
for corner, mode, check, kind, alone, worst, spread in rows:
    cells = [corner.upper(), mode, check, kinds[kind], f"{alone[0]:+.1f}", f"{worst[0]:+.1f}",
             f"{alone[0] - worst[0]:.1f}", f"{spread:.1f}"]
    rst.append("   * - " + "\n     - ".join(cells))
rst += ["", "Worst path of each row, alone and at the top:", "", ".. list-table::", "   :header-rows: 1", ""]
rst.append("   * - " + "\n     - ".join(["Corner, mode, check, paths", "Block alone", "Flat, worst copy"]))
for corner, mode, check, kind, alone, worst, spread in rows:
    cells = [f"{corner.upper()} {mode} {check}, {kinds[kind]}", f"``{alone[1]}`` to ``{alone[2]}``",
             f"``{worst[2]}`` to ``{worst[3]}``"]
    rst.append("   * - " + "\n     - ".join(cells))
rst += ["", ".. list-table:: Inputs", "   :header-rows: 1", ""]
rst.append("   * - " + "\n     - ".join(["Input", "File", "SHA-256"]))
for name, path, sha in hashes:
    rst.append("   * - " + "\n     - ".join([name, f"``{os.path.basename(path)}``", f"``{sha}``"]))
with open(os.path.join(args.out, "flat_top.rst"), "w") as file:
    file.write("\n".join(rst) + "\n")
