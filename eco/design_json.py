#!/usr/bin/env python3
"""Design description of an ECO'd level."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the released level's design.json")
    parser.add_argument("source", help="folder with the patched rtl, tb and model")
    parser.add_argument("output", help="design.json to write")
    parser.add_argument("--data", nargs=2, action="append", default=[], metavar=("OLD", "NEW"),
                        help="a test data folder of the release and the ECO's own")
    arguments = parser.parse_args()

    with open(arguments.design) as stream:
        design = json.load(stream)
    patched = ("rtl/", "tb/", "model/")

    # Point the sources that the patches change into the patched copy
    def moved(path):
        if path.startswith(patched):
            copy = os.path.join(arguments.source, path)
            if not os.path.exists(copy):
                raise SystemExit(f"design_json: {copy} is missing")
            return copy
        return path

    data = dict(arguments.data)
    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["data"] = [data.get(path, path) for path in design["bench"]["data"]]
    design["model"] = moved(design["model"])
    for path in design["bench"]["data"]:
        if not os.path.isdir(path):
            raise SystemExit(f"design_json: test data folder {path} is missing")

    with open(arguments.output, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"design_json: {arguments.output} from {arguments.design}")


if __name__ == "__main__":
    main()
