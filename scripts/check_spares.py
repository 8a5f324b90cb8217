#!/usr/bin/env python3
# ============================================================================
# check_spares.py
# Spare cells of the routed block against its placement
# ============================================================================

import argparse
import bisect
import os
import re
import sys
from collections import defaultdict

import check_floorplan as floorplan

# Fill and decap cells take the padding sites beside a tie cell, and taps
# stand in fixed columns, so only these may abut a conb_1.
PADDING_NEIGHBOURS = re.compile(r"__(fill|decap|tapvpwrvgnd)_")
TIE_MASTER = "sky130_fd_sc_hd__conb_1"
PADDING_SITES = 1


def spare_masters(design):
    return {name: component["master"] for name, component in design["components"].items()
            if floorplan.SPARE_NAME.match(name)}


def padding_faults(design, masters):
    """Cells other than fill, decap and taps within the padding of a tie cell."""
    dbu = design["dbu"]
    site = round(floorplan.SITES[design["rows"][0][0]][0] * dbu)
    rows = defaultdict(list)
    for name, component in design["components"].items():
        if component["x"] is None or masters[component["master"]]["class"].startswith("BLOCK"):
            continue
        width = round(masters[component["master"]]["width"] * dbu)
        rows[component["y"]].append((component["x"], component["x"] + width, name))
    for cells in rows.values():
        cells.sort()
    faults = []
    ties = 0
    for name, component in design["components"].items():
        if component["master"] != TIE_MASTER or component["x"] is None:
            continue
        ties += 1
        cells = rows[component["y"]]
        left = component["x"] - PADDING_SITES * site
        right = component["x"] + round(masters[TIE_MASTER]["width"] * dbu) + PADDING_SITES * site
        start = max(0, bisect.bisect_left(cells, (left,)) - 1)
        for x0, x1, other in cells[start:]:
            if x0 >= right:
                break
            if other != name and x1 > left and not PADDING_NEIGHBOURS.search(design["components"][other]["master"]):
                faults.append(f"{other} within {PADDING_SITES} site of {name}")
    return ties, faults


def main():
    parser = argparse.ArgumentParser(description="Holds the spare cells of a routed DEF to its placed DEF.")
    parser.add_argument("routed")
    parser.add_argument("--placed", default="build/layout/5_place.def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--used", help="spare report of an ECO: the spares it took may leave their ties")
    args = parser.parse_args()

    used = set()
    if args.used:
        with open(args.used) as handle:
            for line in handle:
                used.update(word for word in line.split() if floorplan.SPARE_NAME.match(word))
        if not used:
            floorplan.fatal(f"{args.used} names no spare")

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd", "lef")
    masters = floorplan.read_lef([os.path.join(platform, "sky130_fd_sc_hd_merged.lef")])
    srams = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_sram_macros", "lef")
    masters.update(floorplan.read_lef([os.path.join(srams, f"{macro}.lef") for macro in floorplan.MACRO_MASTERS]))
    floorplan.SITES.update(floorplan.read_sites(os.path.join(platform, "sky130_fd_sc_hd.tlef")))
    settings = floorplan.read_settings([args.settings])
    placed = floorplan.read_def(args.placed)
    routed = floorplan.read_def(args.routed)
    for design in (placed, routed):
        unknown = {component["master"] for component in design["components"].values()} - set(masters)
        if unknown:
            floorplan.fatal(f"no LEF for {sorted(unknown)[:5]}")

    check = floorplan.Check()
    before = spare_masters(placed)
    after = spare_masters(routed)
    missing = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    problems = ([f"{name} removed" for name in missing] + [f"{name} added" for name in added]
                + [f"{name} {before[name]} became {after[name]}" for name in changed])
    check.result("spares kept", before and not problems,
                 "; ".join(problems[:6]) or f"{len(after)} spares of the placement, each with its master")

    groups, faults, _ = floorplan.spare_groups(routed, masters, settings)
    taken = [fault for fault in faults if fault.split("/")[0] in used]
    faults = [fault for fault in faults if fault.split("/")[0] not in used]
    if used:
        untouched = sorted(name for name in used if not any(fault.startswith(name + "/") for fault in taken))
        check.result("spares taken", not untouched,
                     f"{len(untouched)} spares of the ECO still tied: {' '.join(untouched[:6])}" if untouched
                     else f"{len(used)} spares of the ECO off their ties")
    check.result("spare ties", groups and not faults,
                 "; ".join(faults[:6]) + (f" and {len(faults) - 6} more" if len(faults) > 6 else "")
                 or f"every input of {len(groups)} groups on its tie cell, outputs and diodes open")

    ties, faults = padding_faults(routed, masters)
    check.result("tie padding", ties > 0 and not faults,
                 "; ".join(faults[:6]) + (f" and {len(faults) - 6} more" if len(faults) > 6 else "")
                 or f"{ties} tie cells with only fill, decap or taps within {PADDING_SITES} site")

    print(f"{'FAIL' if check.failures else 'PASS'}  spare check, {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
