#!/usr/bin/env python3
"""Scan chain lengths from the stitch reports, as plusargs."""

import argparse
import re
import sys


def read_chains(path):
    # Take the stitcher's lines: chain N clock NAME flops LENGTH first ... last ...
    chains = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"chain (\d+) clock (\S+) flops (\d+) ", line)
                if match:
                    number = int(match.group(1))
                    if number in chains:
                        sys.exit(f"chain_lengths: chain {number} is reported twice in {path}")
                    chains[number] = int(match.group(3))
    except OSError as error:
        sys.exit(f"chain_lengths: cannot read {path}: {error}")
    if not chains:
        sys.exit(f"chain_lengths: no stitched chains in {path}")
    return chains


parser = argparse.ArgumentParser()
parser.add_argument("report", help="stitch report of the level")
parser.add_argument("--lane", help="stitch report of the lane, for the top")
parser.add_argument("--lanes", type=int, default=0, help="lane instances at the top")
args = parser.parse_args()

# Map chain c of lane n to chain 4n + c of the top
chains = read_chains(args.report)
if args.lane:
    lane = read_chains(args.lane)
    for instance in range(args.lanes):
        for chain, length in lane.items():
            number = instance * len(lane) + chain
            if number in chains:
                sys.exit(f"chain_lengths: top chain {number} is also lane {instance} chain {chain}")
            chains[number] = length

# Require a length for every chain from 0 up
missing = sorted(set(range(max(chains) + 1)) - set(chains))
if missing:
    sys.exit(f"chain_lengths: no length for chains {missing}")
print(" ".join(f"+length{number}={chains[number]}" for number in sorted(chains)))
