#!/usr/bin/env python3
# ============================================================================
# check_pins.py
# Pins of an abstract or DEF against a pin table
# ============================================================================

import argparse
import sys

from pin_table import ParseError, format_nm, natural_key, read_table, read_view

SUPPLY_USES = {"POWER", "GROUND"}


def shape_text(shape):
    layer, x1, y1, x2, y2 = shape
    return "%s (%s %s) (%s %s)" % (layer, format_nm(x1), format_nm(y1), format_nm(x2), format_nm(y2))


def difference(wanted, found):
    """Shapes of the table missing from the view, and shapes of the view not in the table."""
    missing = list(wanted)
    extra = []
    for shape in found:
        if shape in missing:
            missing.remove(shape)
        else:
            extra.append(shape)
    return missing, extra


def check(table_path, view_path, signal_only):
    table = read_table(table_path)
    view = read_view(view_path)
    results = []

    def result(ok, text):
        results.append(("PASS" if ok else "FAIL", text))

    if signal_only:
        left_out = sorted(name for name, pin in table.items() if pin["use"] in SUPPLY_USES)
        table = {name: pin for name, pin in table.items() if pin["use"] not in SUPPLY_USES}
        view = {name: pin for name, pin in view.items() if pin["use"] not in SUPPLY_USES}
        results.append(("note", "supply pins %s are not compared (--signal-only)" % " ".join(left_out)))

    missing = sorted(set(table) - set(view), key=natural_key)
    extra = sorted(set(view) - set(table), key=natural_key)
    result(not missing, "%d pins of the table, %d missing from the view%s"
           % (len(table), len(missing), ": " + " ".join(missing) if missing else ""))
    result(not extra, "%d pins in the view, %d not in the table%s"
           % (len(view), len(extra), ": " + " ".join(extra) if extra else ""))

    common = sorted(set(table) & set(view), key=natural_key)
    kinds = []
    for name in common:
        wanted = (table[name]["direction"], table[name]["use"])
        found = (view[name]["direction"], view[name]["use"])
        if wanted != found:
            kinds.append("%s: %s %s in the view, %s %s in the table" % ((name,) + found + wanted))
    result(common and not kinds, "direction and use of %d pins%s"
           % (len(common), ", differing in %d pins" % len(kinds) if kinds else ""))
    for detail in kinds:
        results.append(("FAIL", detail))

    moved = []
    shape_count = 0
    for name in common:
        shape_count += len(table[name]["shapes"])
        lost, gained = difference(table[name]["shapes"], view[name]["shapes"])
        if lost or gained:
            detail = "%s: %d of %d table shapes not in the view" % (name, len(lost), len(table[name]["shapes"]))
            if lost:
                detail += " (%s)" % shape_text(lost[0])
            detail += ", %d shapes of the view not in the table" % len(gained)
            if gained:
                detail += " (%s)" % shape_text(gained[0])
            moved.append(detail)
    result(common and not moved, "layer and rectangles of %d pins (%d shapes in the table)%s"
           % (len(common), shape_count, ", differing in %d pins" % len(moved) if moved else ""))
    for detail in moved:
        results.append(("FAIL", detail))
    return results


# ============================================================================
# Order along the edges
# ============================================================================

def edge_sequences(pins):
    """Signal pins of each die edge in order along it, with direction, layer and size.

    The supply straps run to the die's east edge and the north pins touch
    its top, so the farthest shape edges give the die's size.
    """
    width = max(shape[3] for pin in pins.values() for shape in pin["shapes"])
    height = max(shape[4] for pin in pins.values() for shape in pin["shapes"])
    edges = {"W": [], "E": [], "S": [], "N": []}
    stray = []
    for name, pin in pins.items():
        if pin["use"] in SUPPLY_USES:
            continue
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            if x1 == 0:
                edges["W"].append(((y1 + y2) / 2, name, pin["direction"], layer, x2 - x1, y2 - y1))
            elif x2 == width:
                edges["E"].append(((y1 + y2) / 2, name, pin["direction"], layer, x2 - x1, y2 - y1))
            elif y1 == 0:
                edges["S"].append(((x1 + x2) / 2, name, pin["direction"], layer, x2 - x1, y2 - y1))
            elif y2 == height:
                edges["N"].append(((x1 + x2) / 2, name, pin["direction"], layer, x2 - x1, y2 - y1))
            else:
                stray.append(name)
    return {edge: [entry[1:] for entry in sorted(entries)] for edge, entries in edges.items()}, stray


def pin_text(entry):
    name, direction, layer, width, height = entry
    return "%s %s on %s, %s x %s um" % (name, direction, layer, format_nm(width), format_nm(height))


def check_order(reference_path, view_path):
    reference, reference_stray = edge_sequences(read_table(reference_path))
    view, view_stray = edge_sequences(read_view(view_path))
    results = []

    def result(ok, text):
        results.append(("PASS" if ok else "FAIL", text))

    result(not reference_stray and not view_stray, "signal pins off the die edges: %s"
           % (" ".join(sorted(set(reference_stray + view_stray), key=natural_key)) or "none"))
    for edge in ("W", "E", "S", "N"):
        wanted, found = reference[edge], view[edge]
        if wanted == found:
            result(bool(wanted), "%s edge: %d pins in the order, directions, layers and sizes of the reference"
                   % (edge, len(found)))
            continue
        wanted_names = [entry[0] for entry in wanted]
        found_names = [entry[0] for entry in found]
        if sorted(wanted_names) != sorted(found_names):
            missing = sorted(set(wanted_names) - set(found_names), key=natural_key)
            extra = sorted(set(found_names) - set(wanted_names), key=natural_key)
            result(False, "%s edge: %d pins of the reference not on it%s, %d pins not on it in the reference%s"
                   % (edge, len(missing), ": " + " ".join(missing) if missing else "",
                      len(extra), ": " + " ".join(extra) if extra else ""))
            continue
        index = next(number for number, (a, b) in enumerate(zip(wanted, found)) if a != b)
        result(False, "%s edge: pin %d along the edge is %s" % (edge, index + 1, pin_text(found[index]))
               + ", and %s in the reference" % pin_text(wanted[index]))
    return results


def main():
    parser = argparse.ArgumentParser(description="Compares the pins of a LEF abstract or a DEF with a pin table.")
    parser.add_argument("table")
    parser.add_argument("view", help="a .lef abstract or a .def layout")
    parser.add_argument("--signal-only", action="store_true",
                        help="leave the supply pins out, for a DEF written ahead of the power grid")
    parser.add_argument("--order", action="store_true",
                        help="compare only each signal pin's edge, direction, layer, size and order along the edge")
    args = parser.parse_args()

    name = "pin order" if args.order else "pin"
    try:
        results = check_order(args.table, args.view) if args.order else check(args.table, args.view, args.signal_only)
    except (OSError, ParseError, ValueError, IndexError) as error:
        print("FAIL  pins: cannot read: %s" % error)
        print("%s check: FAIL" % name)
        return 1
    print("pins of %s against %s" % (args.view, args.table))
    for status, text in results:
        print("%-4s  pins: %s" % (status, text))
    failed = any(status == "FAIL" for status, _ in results)
    print("%s check: %s" % (name, "FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
