#!/usr/bin/env python3
"""The block's constraints, as the timer wrote them, carried over to every copy at the top."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("block_sdc", help="write_sdc output of the block alone")
parser.add_argument("output")
parser.add_argument("--block", default="jade")
parser.add_argument("--copies", type=int, default=4)
parser.add_argument("--clocks", nargs="+", default=["core_clk", "fabric_clk"])
args = parser.parse_args()

# commands, with continued lines joined
commands = []
pending = ""
for line in open(args.block_sdc):
    line = line.rstrip("\n")
    if not pending and (not line.strip() or line.lstrip().startswith("#")):
        continue
    if line.endswith("\\"):
        pending += line[:-1] + " "
        continue
    commands.append(pending + line)
    pending = ""
if pending:
    sys.exit(f"FAIL sdc: {args.block_sdc} ends inside a continued line")
if not any(command.startswith("create_clock") for command in commands):
    sys.exit(f"FAIL sdc: no clock in {args.block_sdc}")

OBJECT = re.compile(r"\[get_(ports|pins|nets|cells)\s+(\{[^}]*\}|[^\]\s]+)\]")


def place(command, copy):
    """The command for one copy: ports get the copy's prefix, pins, nets and cells its instance path."""
    def rename(match):
        kind, names = match[1], match[2].strip("{}").split()
        if not names or any(name.startswith("-") for name in names):
            sys.exit(f"FAIL sdc: can't carry over {match[0]}")
        if kind == "ports":
            names = [name if name in args.clocks else f"{args.block}{copy}_{name}" for name in names]
        else:
            names = [f"u_{args.block}{copy}/{name}" for name in names]
        return f"[get_{kind} {{{' '.join(names)}}}]"
    return OBJECT.sub(rename, command)


# The clocks and every command on clocks or library cells alone come out the
# same for each copy and are written once.
written = 0
with open(args.output, "w") as output:
    for command in commands:
        if command.startswith("current_design"):
            continue
        placed = []
        for copy in range(args.copies):
            text = place(command, copy)
            if text not in placed:
                placed.append(text)
        for text in placed:
            output.write(text + "\n")
            written += 1
print(f"sdc: {len(commands)} commands of {args.block_sdc} became {written} for {args.copies} copies")
