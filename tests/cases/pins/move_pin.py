#!/usr/bin/env python3
# ============================================================================
# move_pin.py
# Copy of an abstract or DEF with one pin moved
# ============================================================================

import argparse
import re
import sys

# Routing pitch of the pin layers along their edges, in um
TRACKS = {"met2": (0.46, 0.0), "met3": (0.0, 0.68)}


def move_lef(lines, pin):
    inside = False
    step = None
    moved = 0
    for index, line in enumerate(lines):
        if line.strip() == "PIN %s" % pin:
            inside = True
        elif inside and line.strip() == "END %s" % pin:
            inside = False
        elif inside and re.match(r"\s*LAYER\s+(\S+)\s*;", line):
            step = TRACKS[line.split()[1]]
        elif inside and line.strip().startswith("RECT"):
            x1, y1, x2, y2 = (float(word) for word in line.split()[1:5])
            dx, dy = step
            lines[index] = "        RECT  %g %g %g %g ;\n" % (x1 + dx, y1 + dy, x2 + dx, y2 + dy)
            moved += 1
    return moved


def move_def(lines, pin):
    units = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))
    inside = False
    step = None
    moved = 0
    for index, line in enumerate(lines):
        if re.match(r"\s*- %s \+ NET " % re.escape(pin), line):
            inside = True
        if not inside:
            continue
        layer = re.search(r"\+ LAYER (\S+)", line)
        if layer:
            step = TRACKS[layer.group(1)]
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if place:
            x = int(place.group(2)) + round(step[0] * units)
            y = int(place.group(3)) + round(step[1] * units)
            lines[index] = line[:place.start()] + "+ %s ( %d %d )" % (place.group(1), x, y) + line[place.end():]
            moved += 1
        if line.rstrip().endswith(";"):
            inside = False
    return moved


def main():
    parser = argparse.ArgumentParser(description="Moves one pin by one track along its edge.")
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--pin", default="clk_core")
    args = parser.parse_args()

    lines = open(args.source).readlines()
    moved = move_def(lines, args.pin) if args.source.endswith(".def") else move_lef(lines, args.pin)
    if moved == 0:
        print("move_pin: no shape of %s in %s" % (args.pin, args.source), file=sys.stderr)
        return 1
    open(args.copy, "w").writelines(lines)
    print("move_pin: %s moved by one track in %s" % (args.pin, args.copy))
    return 0


if __name__ == "__main__":
    sys.exit(main())
