#!/usr/bin/env python3
"""Copy RTL files without their concurrent assertions."""

import os
import re
import sys

# The simulator cannot infer the clock of a $past inside disable iff, and the RTL
# assertions are run by the benches, so the reset simulation takes copies without them.
if len(sys.argv) < 3:
    sys.exit("usage: strip_assertions.py OUTPUT_FOLDER RTL_FILE...")
folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)

start = re.compile(r"(\b\w+\s*:\s*)?\bassert\s+property\s*\(")
total = 0
for path in sys.argv[2:]:
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"FAIL strip_assertions: cannot read {path}: {error}")
    kept = []
    position = 0
    removed = 0
    while True:
        match = start.search(text, position)
        if not match:
            break

        # Find the end of the property and the statement
        depth = 1
        index = match.end()
        while depth and index < len(text):
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            index += 1
        end = text.find(";", index)
        if depth or end < 0 or text[index:end].strip():
            sys.exit(f"strip_assertions: cannot parse the assertion at {path} offset {match.start()}")
        kept.append(text[position:match.start()])
        position = end + 1
        removed += 1
    kept.append(text[position:])
    with open(os.path.join(folder, os.path.basename(path)), "w") as handle:
        handle.write("".join(kept))
    total += removed
print(f"strip_assertions: {total} assertions left out of {len(sys.argv) - 2} files in {folder}")
