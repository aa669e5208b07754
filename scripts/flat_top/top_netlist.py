#!/usr/bin/env python3
"""Top netlist with copies of the block, each port on a top port of its own."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="the block's final netlist")
parser.add_argument("output")
parser.add_argument("--copies", type=int, default=4)
parser.add_argument("--clocks", nargs="+", default=["core_clk", "fabric_clk"])
parser.add_argument("--clock-buffer", default="BUFx4_ASAP7_75t_R")
args = parser.parse_args()

# block ports
header = []
with open(args.netlist) as netlist:
    for line in netlist:
        if re.match(r"\s*(wire|assign|endmodule)\b", line):
            break
        header.append(line)
text = "".join(header)
module = re.search(r"^\s*module\s+(\w+)", text, re.M)
if not module:
    sys.exit(f"FAIL netlist: no module in {args.netlist}")
ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", text, re.M)
if not ports:
    sys.exit(f"FAIL netlist: no port declarations in {args.netlist}")
names = [name for _, _, name in ports]
missing = [clock for clock in args.clocks if clock not in names]
if missing:
    sys.exit(f"FAIL netlist: {module[1]} has no clock port {' '.join(missing)}")

block = module[1]
copies = range(args.copies)
top_ports = list(args.clocks)
declarations = [f"  input {clock};" for clock in args.clocks]
for copy in copies:
    for direction, width, name in ports:
        if name in args.clocks:
            continue
        top_ports.append(f"{block}{copy}_{name}")
        declarations.append(f"  {direction} {width or ''}{block}{copy}_{name};")

lines = [f"module {block}_top ("]
lines.append(",\n".join(f"    {name}" for name in top_ports) + ");")
lines += declarations
lines.append("")

# Every copy gets its own buffer on each clock, as the last stage of the
# SoC's tree, so that its clock pins see the driver that the block's
# constraints assume at its ports.
for copy in copies:
    for clock in args.clocks:
        lines.append(f"  wire {clock}_{block}{copy};")
for copy in copies:
    for clock in args.clocks:
        lines.append(f"  {args.clock_buffer} u_{clock}_buffer{copy} (.A({clock}), .Y({clock}_{block}{copy}));")
lines.append("")

for copy in copies:
    connections = []
    for _, _, name in ports:
        net = f"{name}_{block}{copy}" if name in args.clocks else f"{block}{copy}_{name}"
        connections.append(f"    .{name}({net})")
    lines.append(f"  {block} u_{block}{copy} (")
    lines.append(",\n".join(connections) + ");")
lines.append("endmodule")

with open(args.output, "w") as output:
    output.write("\n".join(lines) + "\n")
print(f"top: {block}_top, {args.copies} copies of {block}, {len(ports)} ports each, "
      f"{len(top_ports)} top ports, clocks {' '.join(args.clocks)} through {args.clock_buffer}")
