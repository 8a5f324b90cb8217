#!/usr/bin/env python3
# ============================================================================
# check_hold_buffers.py
# Hold-buffer area as a share of the cell area
# ============================================================================

import argparse
import os
import re
import sys

BUFFER = re.compile(r"^sky130_fd_sc_hd__(clk)?(buf|bufbuf)_[0-9]+$")
DECAP  = re.compile(r"decap")


def default_lef():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(flow_home, "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef")


def read_lef(path):
    """Class and area in um2 of every LEF macro."""
    masters = {}
    name = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            masters[name] = {"class": None, "area": None}
        elif name and words[0] == "CLASS":
            masters[name]["class"] = " ".join(words[1:])
        elif name and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
            masters[name]["area"] = float(words[1]) * float(words[3])
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    if not masters:
        raise ValueError("no macro in %s" % path)
    return masters


def read_components(path):
    text = open(path).read()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section in %s" % path)
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            components.append((words[1].replace("\\", ""), words[2]))
        elif words:
            raise ValueError("unread component '%s'" % " ".join(words)[:100])
    if len(components) != int(section.group(1)):
        raise ValueError("COMPONENTS declares %s instances, %d read" % (section.group(1), len(components)))
    return components


def main():
    parser = argparse.ArgumentParser(description="Hold-buffer area against the cell area of a DEF.")
    parser.add_argument("design", help="placed or routed DEF")
    parser.add_argument("--lef", default=default_lef(), help="standard-cell LEF")
    parser.add_argument("--prefix", default="hold", help="instance name that hold repair gives its buffers, before the number")
    parser.add_argument("--limit", type=float, default=8.0, help="largest share in percent")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        components = read_components(args.design)
    except (OSError, ValueError) as error:
        print("FAIL  hold buffers          cannot check: %s" % error)
        return 1

    hold_name = re.compile(r"(^|/)%s[0-9]+$" % re.escape(args.prefix))
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    other_kinds = {}
    unsized = set()
    for name, master in components:
        if master.startswith("sky130_sram_"):
            continue
        view = masters.get(master)
        if view is None or view["area"] is None:
            unsized.add(master)
            continue
        if view["class"] != "CORE" or DECAP.search(master):
            continue
        cell_area += view["area"]
        if hold_name.search(name):
            hold_area += view["area"]
            hold_count += 1
            if not BUFFER.match(master):
                other_kinds[master] = other_kinds.get(master, 0) + 1

    failed = 0
    if unsized:
        print("FAIL  hold buffers          no LEF size for %s" % ", ".join(sorted(unsized)))
        failed += 1
    if cell_area == 0.0:
        print("FAIL  hold buffers          no standard cell in %s" % args.design)
        return 1
    if other_kinds:
        kinds = ", ".join("%s (%d)" % item for item in sorted(other_kinds.items()))
        print("FAIL  hold buffer kinds     not plain buffers: %s" % kinds)
        failed += 1

    share = 100.0 * hold_area / cell_area
    passed = share < args.limit
    print("%s  hold buffers          %d cells, %.0f um2 of %.0f um2 cell area, %.2f %% (limit %.1f %%)" % (
        "PASS" if passed else "FAIL", hold_count, hold_area, cell_area, share, args.limit))
    if hold_count == 0:
        print("note: no instance is named %s<number>, so either hold repair added nothing or it names its cells otherwise"
              % args.prefix)
    if not passed:
        failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
