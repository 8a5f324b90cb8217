#!/usr/bin/env python3
# ============================================================================
# eco_design.py
# Design description of a patched copy of the sources
# ============================================================================

"""Writes the design.json of a patched copy of the sources, with every source,
bench file and case folder named inside the copy, so that the sign-off command
reads the copy from the project's root. The bench is told where its cases are
by the plusarg +cases."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    source = os.path.join(args.copy, "design.json")
    design = json.load(open(source))

    def inside(path):
        located = os.path.join(args.copy, path)
        if not os.path.exists(located):
            print(f"FAIL  eco design: {located} is missing")
            sys.exit(1)
        return located

    design["files"] = [inside(path) for path in design["files"]]
    design["inc"] = [inside(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [inside(path) for path in bench["files"]]
    bench["inc"] = [inside(path) for path in bench["inc"]]
    bench["data"] = [inside(path) for path in bench["data"]]
    cases = os.path.join(args.copy, "tests/cases")
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]
    design["model"] = inside(design["model"])

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")
    print(f"eco design: {len(design['files'])} sources and {len(bench['plusargs'])} runs from {args.copy}, "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
