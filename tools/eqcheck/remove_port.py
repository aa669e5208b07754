#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports turned into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_port: module {args.top} not found in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]

    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]

    for port in args.port:
        if names.count(port) != 1:
            sys.exit(f"remove_port: {port} is not a port of {args.top}")
        names.remove(port)

        # The net stays, as a wire, so that the cells that drove the port keep their connections.
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            sys.exit(f"remove_port: {port} is declared {count} times as an output")

    ports = ",\n    ".join(names)
    text = text[:header.start()] + f"module {args.top} ({ports});" + body + text[body_end:]
    with open(args.copy, "w") as copy:
        copy.write(text)
    print(f"remove_port: {', '.join(args.port)} taken off {args.top}, {len(names)} ports left")


if __name__ == "__main__":
    main()
