#!/usr/bin/env python3
# ============================================================================
# eco_layers.py
# Wiring changes of an ECO DEF by layer
# ============================================================================

import argparse
import collections
import re
import sys

SHOWN = 8


def fail(message):
    raise SystemExit(f"ERROR: eco_layers: {message}")


# ============================================================================
# Layers and vias
# ============================================================================

def read_technology(lef_path):
    """Type of each routing and cut layer in order, and the layers of each LEF via."""
    with open(lef_path, encoding="latin-1") as handle:
        text = handle.read()
    layers = {}
    for match in re.finditer(r"^LAYER (\S+)\s*\n\s*TYPE (\S+) ;", text, re.M):
        if match.group(2) in ("ROUTING", "CUT"):
            layers[match.group(1)] = match.group(2)
    vias = {}
    for match in re.finditer(r"^VIA (\S+)[^\n]*\n(.*?)^END \1", text, re.M | re.S):
        vias[match.group(1)] = re.findall(r"^\s*LAYER (\S+) ;", match.group(2), re.M)
    return layers, vias


def read_def_vias(text, vias):
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
            shapes = re.findall(r"\+ (?:RECT|POLYGON) (\S+)", entry)
            if layers:
                vias[name.group(1)] = list(layers.groups())
            elif shapes:
                vias[name.group(1)] = sorted(set(shapes))
            else:
                fail(f"via {name.group(1)} of the DEF gives no layers")


# ============================================================================
# Net blocks
# ============================================================================

def net_blocks(text, section):
    """Text of each net of a NETS or SPECIALNETS section, by name."""
    match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.M | re.S)
    if not match:
        fail(f"no {section} section")
    blocks = {}
    for block in re.split(r"\n(?=\s*- )", match.group(1).rstrip("\n")):
        words = block.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            fail(f"unreadable start of a net in {section}: {block[:60]!r}")
        blocks[words[1]] = block
    return blocks


ROUTE_KINDS = ("ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def wiring_elements(block, special, vias):
    """Segments, patches and vias of one net, each under its layer."""
    words = block.split()
    starts = [index for index in range(len(words) - 1)
              if words[index] == "+" and words[index + 1] in ROUTE_KINDS]
    elements = collections.Counter()
    if not starts:
        return elements
    layer, width, style, last = None, None, "", None
    index = starts[0]
    while index < len(words):
        word = words[index]
        if word == ";":
            break
        if word == "NEW" or word == "+" and words[index + 1] in ROUTE_KINDS:
            if word == "+":
                index += 3 if words[index + 1] == "SHIELD" else 2
            else:
                index += 1
            layer = words[index]
            index += 1
            width = None
            if special:
                width = words[index]
                index += 1
            style, last = "", None
            continue
        if word == "+" and words[index + 1] in ("SHAPE", "STYLE"):
            style += f" {words[index + 1]} {words[index + 2]}"
            index += 3
            continue
        if word == "+":
            if any(later == "NEW" or later in ROUTE_KINDS for later in words[index + 1:]):
                fail(f"wiring after {words[index + 1]} in {words[1]}")
            break
        if word in ("TAPER", "VIRTUAL"):
            style += f" {word}"
            index += 1
            continue
        if word in ("TAPERRULE", "STYLE"):
            style += f" {word} {words[index + 1]}"
            index += 2
            continue
        if word == "(":
            x, y = words[index + 1], words[index + 2]
            close = index + 3
            extension = None
            if words[close] != ")":
                extension = words[close]
                close += 1
            if words[close] != ")" or (last is None and "*" in (x, y)):
                fail(f"unreadable point {' '.join(words[index:close + 1])} in {words[1]}")
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None and (x, y) != last[:2]:
                ends = tuple(sorted([(last[0], last[1], last[2]), (x, y, extension)]))
                length = abs(x - last[0]) + abs(y - last[1])
                elements[("segment", layer, ends, width, style, length)] += 1
            last = (x, y, extension)
            index = close + 1
            continue
        if word == "RECT" and not special:
            offsets = words[index + 2:index + 6]
            if words[index + 1] != "(" or words[index + 6] != ")" or last is None:
                fail(f"unreadable patch {' '.join(words[index:index + 7])} in {words[1]}")
            elements[("patch", layer, (last[0], last[1], *offsets), style)] += 1
            index += 7
            continue
        if word in vias and last is not None:
            index += 1
            orient = ""
            if index < len(words) and words[index] in ORIENTS:
                orient = words[index]
                index += 1
            array = ""
            if index < len(words) and words[index] == "DO":
                array = " ".join(words[index:index + 7])
                index += 7
            elements[("via", word, last[:2], orient, array)] += 1
            continue
        fail(f"unreadable wiring word {word!r} in {words[1]}")
    return elements


def element_layers(element, vias):
    if element[0] == "via":
        return vias[element[1]]
    return [element[1]]


# ============================================================================
# Comparison
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Reports the wiring that an ECO DEF changes, by layer.")
    parser.add_argument("--base", required=True, help="routed DEF that the ECO started from")
    parser.add_argument("--eco", required=True, help="DEF of the ECO")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--report", help="file for the table; printed in any case")
    args = parser.parse_args()

    layers, vias = read_technology(args.lef)
    texts = {}
    for role, path in (("base", args.base), ("eco", args.eco)):
        with open(path, encoding="latin-1") as handle:
            texts[role] = handle.read()
        read_def_vias(texts[role], vias)

    nets = collections.defaultdict(set)
    added = collections.Counter()
    removed = collections.Counter()
    vias_added = collections.Counter()
    vias_removed = collections.Counter()
    patches_added = collections.Counter()
    patches_removed = collections.Counter()
    only = {}
    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        base = net_blocks(texts["base"], section)
        eco = net_blocks(texts["eco"], section)
        only[section] = (sorted(set(base) - set(eco)), sorted(set(eco) - set(base)))
        for name in sorted(set(base) | set(eco)):
            if base.get(name) == eco.get(name):
                continue
            before = wiring_elements(base.get(name, ""), special, vias)
            after = wiring_elements(eco.get(name, ""), special, vias)
            for sign, difference in ((1, after - before), (-1, before - after)):
                for element, count in difference.items():
                    for layer in element_layers(element, vias):
                        nets[layer].add(name)
                    if element[0] == "segment":
                        (added if sign > 0 else removed)[element[1]] += count * element[-1]
                    elif element[0] == "via":
                        cut = [layer for layer in vias[element[1]] if layers.get(layer) == "CUT"]
                        (vias_added if sign > 0 else vias_removed)[cut[0] if cut else element[1]] += count
                    else:
                        (patches_added if sign > 0 else patches_removed)[element[1]] += count

    unknown = sorted(set(nets) - set(layers))
    if unknown:
        fail(f"layers that the LEF lacks: {' '.join(unknown)}")

    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", texts["eco"], re.M).group(1))
    lines = ["layer   nets  added_um  removed_um  vias_added  vias_removed  patches_added  patches_removed  nets"]
    for layer in layers:
        names = sorted(nets[layer])
        example = " ".join(names[:SHOWN]) + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")
        lines.append(f"{layer:6}  {len(names):4}  {added[layer] / dbu:8.1f}  {removed[layer] / dbu:10.1f}"
                     f"  {vias_added[layer]:10}  {vias_removed[layer]:12}  {patches_added[layer]:13}"
                     f"  {patches_removed[layer]:15}  {example}")
    changed = [layer for layer in layers if nets[layer]]
    lines.append(f"layers changed: {' '.join(changed) if changed else 'none'}")
    lines.append(f"layers unchanged: {' '.join(layer for layer in layers if not nets[layer]) or 'none'}")
    for section, (gone, new) in only.items():
        if gone or new:
            lines.append(f"{section}: {len(gone)} nets only in the base, {len(new)} only in the ECO")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
