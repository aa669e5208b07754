#!/usr/bin/env python3
"""Find the nets of a new base netlist that play the part of named nets of an
older one, for an ECO script that taps nets by their synthesized names.

A net is matched by the named cells (flip-flops, macros, ports' cells) that it
reaches through at most DEPTH unnamed gates, and by its driver's cell family.
A driver that is itself a named cell maps to the same pin of that cell.

usage: eco_net_map.py OLD.v NEW.v NET[,NET...] [DEPTH]
"""

import re
import sys
from collections import defaultdict

OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "CON", "SN")


def parse(path):
    text = open(path).read()
    drivers, loads, inputs, outputs = {}, defaultdict(list), defaultdict(list), defaultdict(list)
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        master, inst, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", body):
            net = net.strip()
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (inst, master, pin)
                outputs[inst].append(net)
            else:
                loads[net].append((inst, pin))
                inputs[inst].append(net)
    return drivers, loads, inputs, outputs


def named(inst):
    return not re.match(r"^_\d+_$", inst)


def family(master):
    return re.sub(r"x[0-9p]+(DC)?_ASAP7.*", "", master)


def reach(netlist, net, depth):
    _, loads, _, outputs = netlist
    frontier, found = [net], set()
    for _ in range(depth):
        following = []
        for current in frontier:
            for inst, pin in loads.get(current, []):
                if named(inst):
                    found.add((inst, pin))
                else:
                    following += outputs.get(inst, [])
        frontier = following
    return found


def main():
    old, new = parse(sys.argv[1]), parse(sys.argv[2])
    depth = int(sys.argv[4]) if len(sys.argv) > 4 else 3
    for target in sys.argv[3].split(","):
        inst, master, pin = old[0][target]
        if named(inst):
            same = [net for net, (i, _, p) in new[0].items() if i == inst and p == pin]
            print(f"{target}: {pin} of {inst}, new {' '.join(same) or 'none'}")
            continue
        wanted = reach(old, target, depth)
        scored = []
        for net, (_, new_master, _) in new[0].items():
            if family(new_master) != family(master):
                continue
            found = reach(new, net, depth)
            common = len(found & wanted)
            if common:
                scored.append((common / len(found | wanted), net))
        scored.sort(reverse=True)
        best = ", ".join(f"{net} ({score:.2f})" for score, net in scored[:3]) or "none"
        print(f"{target} ({master}, reads {' '.join(old[2][inst])}): {best}")


if __name__ == "__main__":
    main()
