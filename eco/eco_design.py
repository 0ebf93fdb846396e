#!/usr/bin/env python3
# ====================================================================
# eco_design.py : design file of the patched ECO copy
# ====================================================================

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="design file inside the patched copy")
    parser.add_argument("copy", help="folder of the copy, from the project root")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)

    # Sources, bench and model from the copy
    prefix = args.copy.rstrip("/") + "/"
    bench = design["bench"]
    for table, key in ((design, "files"), (design, "inc"), (bench, "files"), (bench, "inc"),
                       (bench, "data")):
        table[key] = [prefix + name for name in table[key]]
    design["model"] = prefix + design["model"]

    # The bench runs from the project root and reads tests/cases/taps6
    # unless told otherwise, so every run is pointed at the copy's cases
    cases = prefix + "tests/cases/taps6"
    plusargs = []
    for entry in bench["plusargs"]:
        if "+cases=" in entry:
            sys.exit(f"eco_design: run {entry!r} names its own cases")
        plusargs.append(f"{entry} +cases={cases}")
    bench["plusargs"] = plusargs

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
