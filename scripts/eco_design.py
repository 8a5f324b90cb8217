#!/usr/bin/env python3
# ============================================================================
# eco_design.py
# Design description of a patched copy of the sources
# ============================================================================

"""Writes the design.json of a patched copy of the sources, with every source,
bench file, case folder and the model named inside the copy, so that the
sign-off command reads the copy from the project's root. Each bench run names
its case folder with +cases, which is moved into the copy as well."""

import argparse
import json
import os
import re
import sys

CASES = re.compile(r"(?<!\S)\+cases=(\S+)")


class CopyError(Exception):
    pass


def inside(copy, path):
    located = os.path.join(copy, path)
    if not os.path.exists(located):
        raise CopyError(f"{located} is missing")
    return located


def relocate_plusargs(copy, plusargs):
    """The plusargs of one run with its case folder inside the copy."""
    folders = CASES.findall(plusargs)
    if len(folders) > 1:
        raise CopyError(f"run '{plusargs}' names {len(folders)} case folders")
    if not folders:
        return f"{plusargs} +cases={inside(copy, 'tests/cases')}"
    return CASES.sub(lambda match: f"+cases={inside(copy, match.group(1))}", plusargs)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        design = json.load(open(inside(args.copy, "design.json")))
        design["files"] = [inside(args.copy, path) for path in design["files"]]
        design["inc"] = [inside(args.copy, path) for path in design["inc"]]
        bench = design["bench"]
        bench["files"] = [inside(args.copy, path) for path in bench["files"]]
        bench["inc"] = [inside(args.copy, path) for path in bench["inc"]]
        bench["data"] = [inside(args.copy, path) for path in bench["data"]]
        bench["plusargs"] = [relocate_plusargs(args.copy, plusargs) for plusargs in bench["plusargs"]]
        design["model"] = inside(args.copy, design["model"])
    except (CopyError, OSError, KeyError, ValueError) as error:
        print(f"FAIL  eco design: {error}")
        return 1

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")
    print(f"eco design: {len(design['files'])} sources and {len(bench['plusargs'])} runs from {args.copy}, "
          f"written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
