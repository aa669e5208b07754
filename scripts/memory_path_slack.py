#!/usr/bin/env python3
"""Worst setup at SS and hold at FF of the memory paths, from a sign-off run's timing."""

import argparse
import re
import sys
from pathlib import Path

# Each class is a pattern on the endpoint and, where given, on the startpoint.
CLASSES = [
    ("bank write data (lane sum)", r"^u_bank\d\.u_macro/wdata_in\[", None),
    ("bank write address and enable", r"^u_bank\d\.u_macro/(waddr_in\[|wen_in$)", None),
    ("bank read address and enable", r"^u_bank\d\.u_macro/(raddr_in\[|ren_in$)", None),
    ("bank read data into the wrapper", r"^u_bank\d\.rd_data\[\d+\]\S*/D$", r"^u_bank\d\.u_macro/rdata_out\["),
    ("buffer data, address and enables", r"^u_inbuf\d\.u_macro/(wd_in\[|addr_in\[|ce_in$|we_in$)", None),
    ("buffer read data into the wrapper", r"^u_inbuf\d\.rd_data\[\d+\]\S*/D$", r"^u_inbuf\d\.u_macro/rd_out\["),
    ("memory clock gate enables", r"^u_(bank\d\.u_[rw]clk_gate|inbuf\d\.u_clk_gate)\.u_icg/ENA$", None),
]


class Failure(Exception):
    pass


def read_slacks(path, kind, check):
    if not path.is_file():
        raise Failure(f"missing file {path}")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != kind or fields[2] != check:
            continue
        if len(fields) < 7:
            raise Failure(f"{path}:{number}: cannot parse slack line: {line}")
        try:
            slack = float(fields[4])
        except ValueError:
            raise Failure(f"{path}:{number}: cannot parse slack value: {line}")
        rows.append((slack, fields[5], fields[6]))
    if not rows:
        raise Failure(f"{path}: no {kind} {check} slack lines")
    return rows


def worst(rows, end_pattern, start_pattern):
    chosen = [row for row in rows
              if re.search(end_pattern, row[1]) and (start_pattern is None or re.search(start_pattern, row[2]))]
    if not chosen:
        return None
    return min(chosen)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="a sign-off run's output folder")
    parser.add_argument("--mode", default="func")
    arguments = parser.parse_args()

    setup = read_slacks(arguments.run / "timing" / arguments.mode / "SS" / "sta.tsv", "max", "setup")
    hold = read_slacks(arguments.run / "timing" / arguments.mode / "FF" / "sta.tsv", "min", "hold")
    print(f"memory paths in {arguments.run}, mode {arguments.mode}: worst setup at SS and hold at FF (ps)")
    for label, end_pattern, start_pattern in CLASSES:
        late = worst(setup, end_pattern, start_pattern)
        early = worst(hold, end_pattern, start_pattern)
        if late is None or early is None:
            raise Failure(f"no path of class '{label}' at {'SS' if late is None else 'FF'}")
        print(f"{label:36s} setup {late[0] * 1000:7.1f} ({late[1]})  hold {early[0] * 1000:6.1f} ({early[1]})")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL {failure}", file=sys.stderr)
        sys.exit(1)
