#!/usr/bin/env python3
"""Copy of a Liberty view with one arc's table shifted."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("view")
parser.add_argument("copy")
parser.add_argument("pin")
parser.add_argument("timing_type", help="such as setup_rising")
parser.add_argument("table", help="such as rise_constraint")
parser.add_argument("shift", type=float, help="ps added to every entry")
args = parser.parse_args()

lines = open(args.view).read().split("\n")
pin_start = re.compile(r'^\s*pin\s*\(\s*"?' + re.escape(args.pin) + r'"?\s*\)\s*\{')
timing_start = re.compile(r"^\s*timing\s*\(\s*\)\s*\{")
timing_type = re.compile(r"^\s*timing_type\s*:\s*" + re.escape(args.timing_type) + r"\s*;")
table_start = re.compile(r"^\s*" + re.escape(args.table) + r"\s*\(")

# Find the pin, then the arc, then its table
depth = 0
pin_depth = None
in_arc = False
table_line = None
for number, line in enumerate(lines):
    if pin_depth is None:
        if pin_start.match(line):
            pin_depth = depth
    elif timing_start.match(line):
        in_arc = False
    elif timing_type.match(line):
        in_arc = True
    elif in_arc and table_start.match(line):
        table_line = number
        break
    depth += line.count("{") - line.count("}")
    if pin_depth is not None and depth <= pin_depth:
        break
if table_line is None:
    print(f"shift: no {args.table} table of a {args.timing_type} arc on pin {args.pin} in {args.view}")
    sys.exit(1)

# Shift every entry of the table's values
def shift_entries(quoted):
    return re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                  lambda match: f"{float(match.group(0)) + args.shift:.2f}", quoted.group(0))


entries = 0
number = table_line + 1
while number < len(lines) and "values" not in lines[number]:
    number += 1
while number < len(lines):
    entries += sum(len(quoted.split(",")) for quoted in re.findall(r'"([^"]*)"', lines[number]))
    lines[number] = re.sub(r'"[^"]*"', shift_entries, lines[number])
    if lines[number].rstrip().endswith(");"):
        break
    number += 1
if entries == 0:
    print(f"shift: the {args.table} table at line {table_line + 1} of {args.view} has no values")
    sys.exit(1)
open(args.copy, "w").write("\n".join(lines))
print(f"shift: {entries} entries of {args.pin} {args.timing_type} {args.table} shifted by {args.shift:g} ps in {args.copy}")
