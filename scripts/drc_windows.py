#!/usr/bin/env python3
"""Map of the die's 10 um windows that sign-off's DRC runs have judged."""
import argparse
import math
import re
import sys
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="the layout the runs judged")
parser.add_argument("runs", nargs="+", help="NAME=FOLDER of each sign-off run with a drc group")
args = parser.parse_args()

# die and window grid
text = Path(args.def_file).read_text()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
left, bottom, right, top = (int(value) / units for value in
                            re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
columns, rows = math.ceil((right - left) / 10), math.ceil((top - bottom) / 10)
width, height = (right - left) / columns, (top - bottom) / rows


def window_of(path):
    """The window a clip was cut for. Sign-off writes every shape near the
    window whole, so a layer's extent can reach far beyond it. The layers that
    fill the window end about 0.6 um past each side, so we take the centre of
    those whose extent is one window wide and high, give or take 2 um."""
    layout = db.Layout()
    layout.read(str(path))
    cell = layout.top_cell()
    boxes = [cell.dbbox_per_layer(index) for index in layout.layer_indexes()]
    fitting = [box for box in boxes if not box.empty()
               and abs(box.width() - width) <= 2 and abs(box.height() - height) <= 2]
    if fitting:
        places = sorted(((int((box.center().x - left) // width), int((box.center().y - bottom) // height))
                         for box in fitting))
        column, row = places[len(places) // 2]
    else:
        # A window over a memory holds too little to fill it on any layer.
        # Straps that cross it still give its column and its row. The tap cell
        # that sign-off adds for the latch-up rule can lie outside the window,
        # so layers under 1 um both ways are left out.
        crossing = [box for box in boxes if not box.empty() and (box.width() >= 1 or box.height() >= 1)]
        columns_seen = sorted(int((box.center().x - left) // width) for box in crossing if box.width() <= width + 2)
        rows_seen = sorted(int((box.center().y - bottom) // height) for box in crossing if box.height() <= height + 2)
        if not columns_seen or not rows_seen:
            sys.exit(f"FAIL {path}: no layer spans one window, and no strap gives its column and row")
        column, row = columns_seen[len(columns_seen) // 2], rows_seen[len(rows_seen) // 2]
    if not (0 <= column < columns and 0 <= row < rows):
        sys.exit(f"FAIL {path} lies outside the die")
    return column, row


judged = set()
print(f"die {right - left:.3f} x {top - bottom:.3f} um, {columns} x {rows} windows of {width:.2f} x {height:.2f} um")
for run in args.runs:
    name, folder = run.split("=", 1)
    clips = sorted(Path(folder, "drc").glob("window*.gds"), key=lambda path: int(re.search(r"(\d+)", path.stem)[1]))
    if not clips:
        sys.exit(f"FAIL {folder}/drc holds no window clips")
    windows = {window_of(path) for path in clips}
    if len(windows) != len(clips):
        sys.exit(f"FAIL {name}: {len(clips)} clips fall on {len(windows)} windows")
    new = windows - judged
    judged |= windows
    print(f"{name}: {len(windows)} windows, {len(new)} new, {len(judged)} judged so far")

print("map, north up ('#' judged, '.' not):")
for row in reversed(range(rows)):
    print("    " + "".join("#" if (column, row) in judged else "." for column in range(columns)))
missing = columns * rows - len(judged)
print(f"{len(judged)} of {columns * rows} windows judged, {missing} never drawn")
