#!/usr/bin/env python3
# ============================================================================
# spare_group_removed.py
# Takes the spare group nearest to most registers out
# ============================================================================

import argparse
import math
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import check_floorplan as floorplan  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a placed DEF with one spare group removed.")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    design = floorplan.read_def(args.source)
    components = design["components"]
    centres = {}
    for name, component in components.items():
        match = floorplan.SPARE_NAME.match(name)
        if match and component["x"] is not None:
            centres.setdefault(int(match.group(1)), []).append((component["x"], component["y"]))
    if not centres:
        sys.exit(f"spare_group_removed: {args.source} has no spare group")
    centres = {group: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for group, points in centres.items()}

    # each register counts for the group nearest to it
    nearest = Counter()
    for name, component in components.items():
        if floorplan.REGISTER.search(component["master"]) and not floorplan.SPARE_NAME.match(name) \
                and component["x"] is not None:
            nearest[min(centres, key=lambda group: math.dist(centres[group], (component["x"], component["y"])))] += 1
    group, registers = nearest.most_common(1)[0]

    # the group's cells and its two tie nets go, and both counts with them
    text = open(args.source).read()
    removed = {}
    for name in ("COMPONENTS", "NETS"):
        body = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        kept, removed[name] = re.subn(rf"^\s*-\s+spare_{group}_[a-z0-9]+\s[^;]*;\n", "", body.group(2), flags=re.M)
        text = (text[:body.start(1)] + str(int(body.group(1)) - removed[name]) + text[body.end(1):body.start(2)]
                + kept + text[body.end(2):])
    with open(args.target, "w") as handle:
        handle.write(text)
    x, y = centres[group]
    print(f"spare group {group} ({removed['COMPONENTS']} cells and {removed['NETS']} nets at "
          f"{x / design['dbu']:.1f}, {y / design['dbu']:.1f} um), nearest group of {registers} registers, removed")


if __name__ == "__main__":
    main()
