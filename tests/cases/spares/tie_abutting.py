#!/usr/bin/env python3
# ============================================================================
# tie_abutting.py
# Moves a spare tie cell against the logic cell on its left
# ============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import check_floorplan as floorplan  # noqa: E402

LOGIC = re.compile(r"__(?!fill|decap|tapvpwrvgnd|conb)[a-z0-9]+_\d+$")
TIE = re.compile(r"^spare_(\d+)_tie$")

source, target = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd", "lef")
masters = floorplan.read_lef([os.path.join(platform, "sky130_fd_sc_hd_merged.lef")])
design = floorplan.read_def(source)
components = design["components"]
rows = {}
for name, component in components.items():
    if component["x"] is not None and LOGIC.search(component["master"]):
        right = component["x"] + round(masters[component["master"]]["width"] * design["dbu"])
        rows.setdefault(component["y"], []).append((right, name))

# the spare tie nearest to a logic cell that ends left of it
choices = []
for tie_name in (name for name in components if TIE.match(name)):
    tie = components[tie_name]
    neighbours = [entry for entry in rows.get(tie["y"], []) if entry[0] <= tie["x"]]
    if neighbours:
        edge, neighbour = max(neighbours)
        choices.append((tie["x"] - edge, tie_name, edge, neighbour))
if not choices:
    sys.exit(f"tie_abutting: no spare tie of {source} has a logic cell on its left")
_, tie_name, edge, neighbour = min(choices)
tie = components[tie_name]

text = open(source).read()
pattern = re.compile(rf"(^\s*-\s+{tie_name}\s+\S+\s+\+\s+PLACED\s+\(\s*)-?\d+(\s+-?\d+\s*\))", re.M)
text, count = pattern.subn(rf"\g<1>{edge}\g<2>", text)
if count != 1:
    sys.exit(f"tie_abutting: {tie_name} placed {count} times in {source}")
with open(target, "w") as handle:
    handle.write(text)
print(f"{tie_name} moved from x {tie['x']} to {edge}, against {neighbour}")
