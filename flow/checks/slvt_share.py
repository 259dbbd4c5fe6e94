#!/usr/bin/env python3
"""Share of SLVT cells in a netlist."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
parser.add_argument("--macros", nargs="*", default=[], help="block and memory cells, which are not counted")
args = parser.parse_args()

# Count the instances of each flavor
keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
flavor_of = re.compile(r"_ASAP7_75t_(R|L|SL)$")
counts = {"R": 0, "L": 0, "SL": 0}
macros = 0
unknown = {}
try:
    with open(args.netlist) as handle:
        for line in handle:
            match = instance.match(line)
            if not match or match.group(1) in keywords:
                continue
            cell = match.group(1)
            flavor = flavor_of.search(cell)
            if flavor:
                counts[flavor.group(1)] += 1
            elif cell in args.macros:
                macros += 1
            else:
                unknown[cell] = unknown.get(cell, 0) + 1
except OSError as error:
    print(f"FAIL slvt: cannot read {args.netlist}: {error}")
    sys.exit(1)

# Judge the share
total = sum(counts.values())
print(f"slvt: {args.netlist}: {total} cells (RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}), "
      f"{macros} macros left out")
if unknown:
    print(f"FAIL slvt: cells of no known flavor: {sorted(unknown.items())[:5]}")
    sys.exit(1)
if total == 0:
    print("FAIL slvt: no standard cells found")
    sys.exit(1)
share = 100.0 * counts["SL"] / total
if share > args.limit:
    print(f"FAIL slvt: {share:.1f}% SLVT against at most {args.limit:.0f}%")
    sys.exit(1)
print(f"PASS slvt: {share:.1f}% SLVT against at most {args.limit:.0f}%")
