#!/usr/bin/env python3
"""Break one scan chain link in a copy of a netlist."""

import re
import sys

# Pick the flop by its place among the scan flops of the file
if len(sys.argv) != 4:
    sys.exit("usage: break_chain.py NETLIST OUTPUT FLOP_INDEX")
source, output, wanted = sys.argv[1], sys.argv[2], int(sys.argv[3])

with open(source) as handle:
    text = handle.read()

# Find the scan flops in order
flops = list(re.finditer(r"^\s*(SDFH\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M))
print(f"break_chain: {len(flops)} scan flops in {source}")
if wanted >= len(flops):
    sys.exit(f"break_chain: no scan flop number {wanted}")
flop = flops[wanted]

# Tie its scan input low, so that nothing before it reaches the chain output
ports = flop.group(3)
broken, count = re.subn(r"\.SI\(([^()]*)\)", ".SI(1'b0)", ports)
if count != 1:
    sys.exit(f"break_chain: {flop.group(2)} has {count} SI connections")
start, end = flop.span(3)
with open(output, "w") as handle:
    handle.write(text[:start] + broken + text[end:])
print(f"break_chain: tied SI of {flop.group(2)} ({flop.group(1)}) low, was "
      f"{re.search(r'[.]SI[(]([^()]*)[)]', ports).group(1)}; wrote {output}")
