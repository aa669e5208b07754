#!/usr/bin/env python3
"""Check that the hand-off GDS holds the macro jade within its LEF outline."""

import re
import sys

import klayout.db as db


def main():
    gds, lef = sys.argv[1], sys.argv[2]
    with open(lef) as handle:
        size = re.search(r"^MACRO jade\b.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", handle.read(), re.S | re.M)
    if not size:
        print(f"FAIL no size of macro jade in {lef}")
        return 1
    width, height = float(size.group(1)), float(size.group(2))

    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["jade"]:
        print(f"FAIL top cells of {gds} are {tops}, not jade alone")
        return 1
    box = layout.cell("jade").dbbox()
    print(f"gds: {layout.cells()} cells, {layout.layers()} layers, jade {box.width():.3f} x {box.height():.3f} um "
          f"from ({box.left:.3f}, {box.bottom:.3f})")
    if box.left < -0.0005 or box.bottom < -0.0005 or box.right > width + 0.0005 or box.top > height + 0.0005:
        print(f"FAIL jade reaches outside the LEF outline, {width:.3f} x {height:.3f} um")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
