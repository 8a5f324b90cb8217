#!/usr/bin/env python3
# ============================================================================
# store_under_aligner.py
# Moves the third store of branch A under aligner B
# ============================================================================

# The store is put where the design review found it in the first sketch of
# release 3.0: its top one channel below aligner B and its channel starting
# at read-data bit 20, so bits 20 to 31 face the store.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import check_floorplan as floorplan  # noqa: E402

STORE = "u_pilot_a/u_store2/u_macro"
ALIGNER = "u_align_b/u_delay_line/u_macro"
FIRST_COVERED_BIT = 20


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a DEF with the store under the aligner.")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd", "lef")
    srams = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_sram_macros", "lef")
    masters = floorplan.read_lef([os.path.join(srams, f"{macro}.lef") for macro in floorplan.MACRO_MASTERS])
    floorplan.SITES.update(floorplan.read_sites(os.path.join(platform, "sky130_fd_sc_hd.tlef")))
    design = floorplan.read_def(args.source)
    dbu = design["dbu"]
    components = design["components"]
    for name in (STORE, ALIGNER):
        if name not in components:
            sys.exit(f"store_under_aligner: {args.source} has no {name}")

    aligner = components[ALIGNER]
    aligner_box = floorplan.placed_box(aligner, masters[aligner["master"]])
    pins = floorplan.read_pins(aligner, masters[aligner["master"]])
    store = components[STORE]
    store_box = floorplan.placed_box(store, masters[store["master"]])
    channel = round(floorplan.CHANNEL_UM * dbu)

    # place on the site and row grids of the core
    site_width, row_height = (round(size * dbu) for size in floorplan.SITES[design["rows"][0][0]])
    left, bottom = floorplan.core_box(design)[:2]
    x = pins[f"dout1[{FIRST_COVERED_BIT}]"][0] + channel
    x = left + (x - left) // site_width * site_width
    y = aligner_box[1] - channel - (store_box[3] - store_box[1])
    y = bottom + (y - bottom) // row_height * row_height

    text = open(args.source).read()
    pattern = re.compile(rf"(^\s*-\s+{re.escape(STORE)}\s+\S+\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*)-?\d+\s+-?\d+(\s*\))",
                         re.M)
    text, count = pattern.subn(rf"\g<1>{x} {y}\g<2>", text)
    if count != 1:
        sys.exit(f"store_under_aligner: {STORE} placed {count} times in {args.source}")
    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"{STORE} moved to ({x / dbu:.2f}, {y / dbu:.2f}) um, under {ALIGNER}")


if __name__ == "__main__":
    main()
