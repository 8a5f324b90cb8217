#!/usr/bin/env python3
# ============================================================================
# aligner_upside_down.py
# Mirrors aligner A so its read data face the die edge
# ============================================================================

import argparse
import re
import sys

ALIGNER = "u_align_a/u_delay_line/u_macro"

# mirror about the x axis, in DEF names
MIRRORED = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a DEF with aligner A mirrored.")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    pattern = re.compile(rf"(^\s*-\s+{re.escape(ALIGNER)}\s+\S+\s+\+\s+(?:FIXED|PLACED|FIRM)\s+"
                         r"\(\s*-?\d+\s+-?\d+\s*\)\s+)(\S+)", re.M)
    text = open(args.source).read()
    found = pattern.findall(text)
    if len(found) != 1 or found[0][1] not in MIRRORED:
        sys.exit(f"aligner_upside_down: {ALIGNER} placed {len(found)} times in {args.source}, "
                 f"orientations {[orient for _, orient in found]}")
    text = pattern.sub(lambda match: match.group(1) + MIRRORED[match.group(2)], text)
    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"{ALIGNER} turned from {found[0][1]} to {MIRRORED[found[0][1]]}")


if __name__ == "__main__":
    main()
