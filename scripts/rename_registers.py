#!/usr/bin/env python3
"""Renames spare flops of a netlist copy to the registers that they stand for.

A metal-only change takes spare flops, whose names the layout must keep. An
equivalence check pairs registers by name, so its copy of the netlist gives
each used spare the name that synthesis of the new RTL gave the register.
"""
import argparse
import re
import sys


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="netlist copy, renamed in place")
    parser.add_argument("register_map", help="lines of 'spare_instance rtl_register'")
    parser.add_argument("synthesized", help="netlist of the new RTL, which names the registers")
    args = parser.parse_args()

    synthesized = open(args.synthesized).read()
    text = open(args.netlist).read()
    pairs = [line.split() for line in open(args.register_map) if line.strip()]
    if not pairs:
        print(f"FAIL {args.register_map}: no registers")
        return 1
    for spare, register in pairs:
        found = sorted(set(re.findall(r"\\(" + re.escape(register) + r"\$\S*)", synthesized)))
        if len(found) != 1:
            print(f"FAIL {register}: {len(found)} registers of that name in {args.synthesized}")
            return 1
        pattern = re.compile(r"^(\s*\w+\s+)" + re.escape(escaped(spare)).replace(r"\ ", r"\s") + r"\s*\(", re.M)
        text, count = pattern.subn(lambda m: m.group(1) + escaped(found[0]) + " (", text)
        if count != 1:
            print(f"FAIL {spare}: {count} instances of that name in {args.netlist}")
            return 1
        print(f"renamed {spare} to {found[0]}")
    open(args.netlist, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
