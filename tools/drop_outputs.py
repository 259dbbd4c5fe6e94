#!/usr/bin/env python3
# Netlist copy without some outputs

import re
import sys


def drop(text, names):
    for name in names:
        # Take the name out of the module's port list.
        text, count = re.subn(r"(\(\s*|,\s*)\\?%s\b\s*(?=[,)])" % re.escape(name),
                              lambda match: match.group(1) if match.group(1).startswith("(") else "",
                              text, count=1)
        if count != 1:
            sys.exit("drop_outputs: %s is not in the port list" % name)
        # Declare it as a wire, so that its driver stays connected to something.
        text, count = re.subn(r"\boutput\b(\s*(\[[^\]]*\])?\s*\\?%s\b)" % re.escape(name),
                              r"wire\1", text, count=1)
        if count != 1:
            sys.exit("drop_outputs: %s has no output declaration" % name)
    return text


if __name__ == "__main__":
    sys.stdout.write(drop(sys.stdin.read(), sys.argv[1:]))
