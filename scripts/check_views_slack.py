#!/usr/bin/env python3
"""Holds the worst slack timed on the delivered parasitics to sign-off's figures."""
import argparse
import csv
import hashlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--figures", required=True, help="sign-off's worst slack by corner and mode")
parser.add_argument("--def", dest="def_file", required=True, help="the final layout")
parser.add_argument("--tolerance", type=float, default=2.0, help="ps")
parser.add_argument("logs", nargs="+", help="logs of scripts/check_views_slack.tcl")
args = parser.parse_args()

text = open(args.figures).read()
recorded = re.search(r"^# layout DEF sha256 ([0-9a-f]{64})$", text, re.M)
digest = hashlib.sha256(open(args.def_file, "rb").read()).hexdigest()
if not recorded:
    sys.exit(f"FAIL slack: {args.figures} names no layout")
if recorded[1] != digest:
    sys.exit(f"FAIL slack: {args.figures} holds the figures of layout {recorded[1][:12]}, not of {digest[:12]}")
rows = csv.DictReader(line for line in text.splitlines() if not line.startswith("#"))
expected = {(row["corner"], row["mode"], side): float(row[f"{side}_ps"]) for row in rows for side in ("setup", "hold")}

found = {}
for log in args.logs:
    for line in open(log):
        match = re.match(r"slack (\w+) (\w+) (setup|hold) (-?[\d.]+) ps", line)
        if match:
            found[match[1], match[2], match[3]] = float(match[4])

failed = 0
for key, figure in sorted(expected.items()):
    if key not in found:
        print(f"FAIL slack: no {' '.join(key)} figure in the sessions' logs")
        failed += 1
        continue
    difference = found[key] - figure
    verdict = "ok  " if abs(difference) <= args.tolerance else "FAIL"
    failed += verdict == "FAIL"
    print(f"{verdict} slack {' '.join(key)}: {found[key]:.1f} ps, sign-off {figure:.1f} ps, difference {difference:+.1f}")
for key in sorted(set(found) - set(expected)):
    print(f"FAIL slack: {' '.join(key)} has no sign-off figure")
    failed += 1
sys.exit(1 if failed else 0)
