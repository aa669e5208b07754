#!/usr/bin/env python3
"""Scan chains and flip-flop lists of a flat gate-level netlist of jade."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAIN_COUNT = 16
FABRIC_CHAIN = 15
RESET_SYNCHRONISERS = ("u_core_reset_sync.", "u_fabric_reset_sync.")

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.alias = {}
        self.parse(Path(path).read_text())

    def net(self, text):
        text = text.strip()
        if text.startswith("\\"):
            text = text[1:]
        return self.alias.get(text, text)

    def parse(self, text):
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        body = re.sub(r"//[^\n]*", "", body)
        statements = []
        start = 0
        index = 0
        length = len(body)
        while index < length:
            char = body[index]
            if char == "\\":
                while index < length and not body[index].isspace():
                    index += 1
                continue
            if char == ";":
                statements.append(body[start:index])
                start = index + 1
            index += 1
        unread = []
        for statement in statements:
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout", "wire", "reg"):
                continue
            match = ASSIGN.match(statement)
            if match:
                self.alias[self.net(match.group(1))] = self.net(match.group(2))
                continue
            match = INSTANCE.match(statement)
            if not match:
                unread.append(statement.strip()[:120])
                continue
            cell, name, connections = match.groups()
            name = name[1:] if name.startswith("\\") else name
            self.cells[name] = cell
            self.pins[name] = self.read_pins(connections)
        if unread:
            raise SystemExit("netlist: %d statements not read, first: %s" % (len(unread), unread[0]))
        for name, pins in self.pins.items():
            for pin, nets in pins.items():
                for net in nets:
                    net = self.alias.get(net, net)
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def read_pins(self, text):
        pins = {}
        position = 0
        while True:
            match = PIN.search(text, position)
            if not match:
                return pins
            index = match.end()
            depth = 1
            chars = []
            while depth:
                char = text[index]
                if char == "\\":
                    while not text[index].isspace():
                        chars.append(text[index])
                        index += 1
                    continue
                if char == "(":
                    depth += 1
                elif char == ")":
                    depth -= 1
                    if not depth:
                        break
                chars.append(char)
                index += 1
            expression = "".join(chars).strip().strip("{}")
            nets = [self.net(part) for part in split_concatenation(expression) if part.strip()]
            pins[match.group(1)] = nets
            position = index + 1

    def pin_net(self, instance, pin):
        nets = self.pins[instance].get(pin)
        if not nets:
            return None
        return self.alias.get(nets[0], nets[0])


def split_concatenation(expression):
    parts = []
    current = []
    index = 0
    while index < len(expression):
        char = expression[index]
        if char == "\\":
            while index < len(expression) and not expression[index].isspace():
                current.append(expression[index])
                index += 1
            continue
        if char == ",":
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    parts.append("".join(current))
    return parts


def clock_root(netlist, instance, pin="CLK"):
    """Port that clocks a pin, through buffers and clock gates."""
    net = netlist.pin_net(instance, pin)
    inverted = False
    for _ in range(100):
        if net in ("core_clk", "fabric_clk"):
            return net + ("(inverted)" if inverted else "")
        if net not in netlist.driver:
            return "undriven:%s" % net
        driver, _ = netlist.driver[net]
        cell = netlist.cells[driver]
        if BUFFER.match(cell):
            net = netlist.pin_net(driver, "A")
        elif INVERTER.match(cell):
            inverted = not inverted
            net = netlist.pin_net(driver, "A")
        elif CLOCK_GATE.match(cell):
            net = netlist.pin_net(driver, "CLK")
        else:
            return "logic:%s" % driver
    return "loop"


def next_links(netlist, net):
    """Scan inputs and scan ports that a net reaches through buffers and inverters."""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        current, parity = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        port = re.fullmatch(r"scan_out\[(\d+)\]", current)
        if port:
            found.append(("port", int(port.group(1)), parity))
        for instance, pin in netlist.loads.get(current, []):
            cell = netlist.cells[instance]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, parity))
            elif BUFFER.match(cell) and pin == "A":
                queue.append((netlist.pin_net(instance, "Y"), parity))
            elif INVERTER.match(cell) and pin == "A":
                queue.append((netlist.pin_net(instance, "Y"), parity ^ 1))
    return found


def trace_chains(netlist):
    chains = []
    problems = []
    for chain in range(CHAIN_COUNT):
        flops = []
        inversions = 0
        net = "scan_in[%d]" % chain
        visited = set()
        while True:
            links = next_links(netlist, net)
            if len(links) != 1:
                where = flops[-1] if flops else "scan_in[%d]" % chain
                problems.append("chain %d: after %s (%d flops in) %d scan links found: %s"
                                % (chain, where, len(flops), len(links), links[:4]))
                break
            kind, target, parity = links[0]
            inversions += parity
            if kind == "port":
                if target != chain:
                    problems.append("chain %d ends on scan_out[%d]" % (chain, target))
                break
            if target in visited:
                problems.append("chain %d: loop at %s" % (chain, target))
                break
            visited.add(target)
            flops.append(target)
            inversions += 1
            net = netlist.pin_net(target, "QN")
            if net is None:
                problems.append("chain %d: %s drives nothing" % (chain, target))
                break
        chains.append((flops, inversions % 2))
    return chains, problems


def write_chains(netlist, output):
    chains, problems = trace_chains(netlist)
    on_chain = {}
    for chain, (flops, _) in enumerate(chains):
        expected = "fabric_clk" if chain == FABRIC_CHAIN else "core_clk"
        for flop in flops:
            on_chain[flop] = chain
            root = clock_root(netlist, flop)
            if root != expected:
                problems.append("chain %d: %s is clocked by %s, not %s" % (chain, flop, root, expected))

    off_chain = []
    for instance, cell in sorted(netlist.cells.items()):
        if not FLOP.match(cell) or instance in on_chain:
            continue
        asynchronous = "RESETN" in netlist.pins[instance] or "SETN" in netlist.pins[instance]
        if asynchronous and instance.startswith(RESET_SYNCHRONISERS):
            off_chain.append(instance)
        else:
            problems.append("%s (%s) is on no scan chain" % (instance, cell))

    lines = ["chain  length  inverts  clock       first flop"]
    for chain, (flops, parity) in enumerate(chains):
        clock = "fabric_clk" if chain == FABRIC_CHAIN else "core_clk"
        first = flops[0] if flops else "-"
        lines.append("%5d  %6d  %7d  %-10s  %s" % (chain, len(flops), parity, clock, first))
    lines.append("flops on chains: %d" % len(on_chain))
    lines.append("off the chains, reset synchronisers: %s" % " ".join(off_chain))
    for problem in problems[:50]:
        lines.append("ERROR " + problem)
    if len(problems) > 50:
        lines.append("ERROR ... %d problems in all" % len(problems))
    (output / "scan_chains.txt").write_text("\n".join(lines) + "\n")
    order = ["%d %d %s" % (chain, index, flop)
             for chain, (flops, _) in enumerate(chains) for index, flop in enumerate(flops)]
    (output / "scan_order.txt").write_text("\n".join(order) + "\n")

    lengths = ", ".join(str(len(flops)) for flops, _ in chains)
    inverts = ", ".join("1'b%d" % parity for _, parity in chains)
    (output / "scan_chains.svh").write_text(
        "localparam int CHAIN_LENGTH [%d] = '{%s};\n"
        "localparam bit CHAIN_INVERTS [%d] = '{%s};\n" % (CHAIN_COUNT, lengths, CHAIN_COUNT, inverts))
    print("\n".join(lines))
    return not problems


def write_flops(netlist, output):
    flops = [(name, cell) for name, cell in sorted(netlist.cells.items()) if FLOP.match(cell)]
    if not flops:
        print("ERROR no flip-flops found")
        return False
    lines = ["localparam int FLOP_COUNT = %d;" % len(flops),
             "logic [FLOP_COUNT-1:0] flop_d;",
             "logic [FLOP_COUNT-1:0] flop_q;",
             "string flop_name [FLOP_COUNT];"]
    for index, (name, cell) in enumerate(flops):
        output_pin = "QN" if "QN" in cell or cell.startswith("SDF") else "Q"
        lines.append("assign flop_d[%d] = dut.\\%s .D;" % (index, name))
        lines.append("assign flop_q[%d] = dut.\\%s .%s;" % (index, name, output_pin))
    lines.append("initial begin")
    for index, (name, _) in enumerate(flops):
        lines.append('  flop_name[%d] = "%s";' % (index, name.replace("\\", "\\\\")))
    lines.append("end")
    (output / "flops.svh").write_text("\n".join(lines) + "\n")
    print("flip-flops listed: %d" % len(flops))
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("job", choices=["chains", "flops"])
    parser.add_argument("netlist")
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()
    arguments.output.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(arguments.netlist)
    done = write_chains(netlist, arguments.output) if arguments.job == "chains" else write_flops(netlist, arguments.output)
    return 0 if done else 1


if __name__ == "__main__":
    sys.exit(main())
