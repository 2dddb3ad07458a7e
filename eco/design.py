#!/usr/bin/env python3
# Design description of the ECO's copy

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="the copy, relative to the project root")
    parser.add_argument("design")
    args = parser.parse_args()
    design = json.load(open(args.design))
    prefix = args.source.rstrip("/") + "/"

    # Point every file at the copy, but the flow's SDC, which the ECO leaves as it is and the modes name
    design["files"] = [prefix + name for name in design["files"]]
    design["inc"] = [prefix + name for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [prefix + name for name in bench["files"]]
    bench["inc"] = [prefix + name for name in bench["inc"]]
    bench["data"] = [prefix + name for name in bench["data"]]
    for key in ("spec", "model"):
        design[key] = prefix + design[key]

    # Read the copy's cases, which the changed model wrote
    # The bench runs from the project root and takes its case folder from +cases.
    cases = [folder for folder in bench["data"] if folder.endswith("tests/cases")]
    if len(cases) != 1:
        sys.exit("design: no single case folder in the bench's data")
    bench["plusargs"] = [f"{arguments} +cases={cases[0]}" for arguments in bench["plusargs"]]

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
