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


def main():
    parser = argparse.ArgumentParser(description="Compares the pins of a LEF abstract or a DEF with a pin table.")
    parser.add_argument("table")
    parser.add_argument("view", help="a .lef abstract or a .def layout")
    parser.add_argument("--signal-only", action="store_true",
                        help="leave the supply pins out, for a DEF written ahead of the power grid")
    args = parser.parse_args()

    try:
        results = check(args.table, args.view, args.signal_only)
    except (OSError, ParseError, ValueError, IndexError) as error:
        print("FAIL  pins: cannot read: %s" % error)
        print("pin check: FAIL")
        return 1
    print("pins of %s against %s" % (args.view, args.table))
    for status, text in results:
        print("%-4s  pins: %s" % (status, text))
    failed = any(status == "FAIL" for status, _ in results)
    print("pin check: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
