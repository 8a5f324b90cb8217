#!/usr/bin/env python3
# ============================================================================
# eco_masks.py
# Drawn layers that differ between two GDS files
# ============================================================================

import argparse
import sys

import klayout.db as db

# drawing layers of sky130 from the local interconnect up
LAYERS = [
    ("li1", 67, 20), ("mcon", 67, 44), ("met1", 68, 20), ("via", 68, 44),
    ("met2", 69, 20), ("via2", 69, 44), ("met3", 70, 20), ("via3", 70, 44),
    ("met4", 71, 20), ("via4", 71, 44), ("met5", 72, 20),
]


def top_region(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    layouts = []
    for path in (arguments.base, arguments.eco):
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            sys.exit(f"eco_masks: {path} has {len(layout.top_cells())} top cells")
        layouts.append(layout)

    print(f"{'layer':6} {'base shapes':>12} {'changed area (um2)':>19}")
    changed = []
    for name, layer, datatype in LAYERS:
        base = top_region(layouts[0], layer, datatype)
        eco = top_region(layouts[1], layer, datatype)
        base.merged_semantics = True
        eco.merged_semantics = True
        base.threads = arguments.threads
        difference = base ^ eco
        area = difference.area() * layouts[0].dbu ** 2
        print(f"{name:6} {base.count():>12} {area:>19.3f}")
        if not difference.is_empty():
            changed.append(name)
    print("masks changed: " + (" ".join(changed) if changed else "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
