#!/usr/bin/env python3
"""Break one scan chain link in a copy of a netlist."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("index", type=int, help="place of the flop among the scan flops of the file")
parser.add_argument("--members", help="chain members in shift order, to name the chain of the link")
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()

# Find the scan flops in order
flops = list(re.finditer(r"^\s*(SDFH\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M))
print(f"break_chain: {len(flops)} scan flops in {args.netlist}")
if args.index >= len(flops):
    sys.exit(f"break_chain: no scan flop number {args.index}")
flop = flops[args.index]
name = flop.group(2)[1:] if flop.group(2).startswith("\\") else flop.group(2)

# Tie its scan input low, so that nothing before it reaches the chain output
ports = flop.group(3)
broken, count = re.subn(r"\.SI\(([^()]*)\)", ".SI(1'b0)", ports)
if count != 1:
    sys.exit(f"break_chain: {name} has {count} SI connections")
start, end = flop.span(3)
with open(args.output, "w") as handle:
    handle.write(text[:start] + broken + text[end:])
print(f"break_chain: tied SI of {name} ({flop.group(1)}) low, was "
      f"{re.search(r'[.]SI[(]([^()]*)[)]', ports).group(1)}; wrote {args.output}")

# Name the chain that held the link
if args.members:
    with open(args.members) as handle:
        for line in handle:
            chain, position, kind, member = line.split(maxsplit=3)
            if kind == "flop" and member.strip() == name:
                print(f"break_chain: the link is on chain {chain} before flop {position}")
                break
        else:
            sys.exit(f"break_chain: {name} is on no chain of {args.members}")
