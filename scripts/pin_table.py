#!/usr/bin/env python3
# ============================================================================
# pin_table.py
# Pin table of the block from its abstract or DEF
# ============================================================================

import argparse
import hashlib
import os
import re
import shlex
import sys
from decimal import Decimal, InvalidOperation

# Every coordinate is kept in integer nanometres, the database unit of the kit
NM_PER_UM = 1000
COLUMNS = ["pin", "direction", "use", "layer", "x1", "y1", "x2", "y2"]

# Pin statements that carry no geometry
LEF_PIN_SKIPPED = ("ANTENNA", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                   "MUSTJOIN", "PROPERTY")
LEF_MACRO_SKIPPED = ("CLASS", "FOREIGN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ", "DENSITY")
DEF_PIN_SKIPPED = ("NET", "SPECIAL", "ANTENNA", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY")


class ParseError(Exception):
    pass


def new_pin(name):
    return {"name": name, "direction": None, "use": "SIGNAL", "shapes": []}


def to_nm(word, units_per_um=1):
    """Integer nanometres from a length in um, or in DEF units with their count per um."""
    try:
        value = Decimal(word) * NM_PER_UM / units_per_um
    except InvalidOperation:
        raise ParseError("not a number: %s" % word)
    if value != value.to_integral_value():
        raise ParseError("%s is off the 1 nm grid" % word)
    return int(value)


def normal(layer, x1, y1, x2, y2):
    return (layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# ============================================================================
# LEF
# ============================================================================

def lef_statements(path, macro):
    """Statements of one macro of a LEF file as word lists, comments removed."""
    inside = False
    words = []
    for line in open(path):
        line_words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not line_words:
            continue
        if not inside:
            inside = line_words[:2] == ["MACRO", macro]
            if inside:
                yield line_words
            continue
        # Block openings and ends carry no semicolon and stand on a line of their own
        if not words and line_words[0] in ("PIN", "PORT", "OBS", "END"):
            yield line_words
            if line_words == ["END", macro]:
                return
            continue
        for word in line_words:
            words.append(word)
            if word == ";":
                yield words
                words = []
    if inside:
        raise ParseError("macro %s in %s has no end" % (macro, path))


def read_lef(path, macro):
    """Pins of one macro of a LEF file, with their shapes in nanometres."""
    pins = {}
    found = False
    state = "outside"
    pin = None
    layer = None
    for words in lef_statements(path, macro):
        keyword = words[0]
        if state == "outside":
            if keyword == "MACRO" and words[1] == macro:
                found = True
                state = "macro"
        elif state == "macro":
            if keyword == "PIN":
                if words[1] in pins:
                    raise ParseError("pin %s is given twice" % words[1])
                pin = new_pin(words[1])
                pins[words[1]] = pin
                state = "pin"
            elif keyword == "OBS":
                state = "obstruction"
            elif keyword == "ORIGIN":
                if [to_nm(word) for word in words[1:3]] != [0, 0]:
                    raise ParseError("macro %s has its origin at %s %s" % (macro, words[1], words[2]))
            elif words[1:] == [macro] and keyword == "END":
                state = "done"
            elif keyword not in LEF_MACRO_SKIPPED:
                raise ParseError("unread macro statement: %s" % " ".join(words))
        elif state == "pin":
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "PORT":
                layer = None
                state = "port"
            elif words[1:] == [pin["name"]] and keyword == "END":
                if not pin["shapes"] or pin["direction"] is None:
                    raise ParseError("pin %s has no shape or no direction" % pin["name"])
                state = "macro"
            elif not keyword.startswith(LEF_PIN_SKIPPED):
                raise ParseError("unread statement in pin %s: %s" % (pin["name"], " ".join(words)))
        elif state == "port":
            if keyword == "LAYER":
                if words[2:] != [";"]:
                    raise ParseError("unread layer rule in pin %s: %s" % (pin["name"], " ".join(words)))
                layer = words[1]
            elif keyword == "RECT":
                if layer is None or len(words) != 6:
                    raise ParseError("unread shape in pin %s: %s" % (pin["name"], " ".join(words)))
                pin["shapes"].append(normal(layer, *(to_nm(word) for word in words[1:5])))
            elif keyword == "CLASS":
                continue
            elif words == ["END"]:
                state = "pin"
            else:
                raise ParseError("unread statement in pin %s: %s" % (pin["name"], " ".join(words)))
        elif state == "obstruction":
            if words == ["END"]:
                state = "macro"
    if not found:
        raise ParseError("%s has no macro %s" % (path, macro))
    if not pins:
        raise ParseError("macro %s has no pins" % macro)
    return pins


# ============================================================================
# DEF
# ============================================================================

def def_clauses(statement):
    """Name of a DEF pin and its '+' clauses as word lists."""
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(words) < 2 or words[0] != "-":
        raise ParseError("unread pin statement: %s" % statement.strip()[:80])
    clauses = []
    for word in words[2:]:
        if word == "+":
            clauses.append([])
        elif not clauses:
            raise ParseError("pin %s: unread words before its first clause" % words[1])
        else:
            clauses[-1].append(word)
    return words[1], clauses


def def_points(words, count):
    """Exactly count points of the form ( x y ) from a word list."""
    points = []
    for index in range(count):
        group = words[index * 4:index * 4 + 4]
        if len(group) != 4 or group[0] != "(" or group[3] != ")":
            raise ParseError("unread point in %s" % " ".join(words))
        points.append((int(group[1]), int(group[2])))
    if len(words) != count * 4:
        raise ParseError("unread words after the points: %s" % " ".join(words))
    return points


def read_def(path):
    """Pins of a DEF file, with their shapes in nanometres from the die's lower left."""
    units = None
    die = None
    declared = None
    pins = {}
    statement = ""
    section = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = re.findall(r"-?\d+", line)
                if len(numbers) != 4:
                    raise ParseError("the die area is not a rectangle: %s" % line.strip())
                die = [int(number) for number in numbers]
            elif words[0] == "PINS":
                declared = int(words[1])
                section = "PINS"
            continue
        if words[:2] == ["END", "PINS"]:
            section = "done"
            break
        statement += line
        if statement.rstrip().endswith(";"):
            name, pin = read_def_pin(statement.rstrip().rstrip(";"), units, die)
            if name in pins:
                raise ParseError("pin %s is given twice" % name)
            pins[name] = pin
            statement = ""
    if units is None or die is None:
        raise ParseError("%s gives no units or die area ahead of its pins" % path)
    if section != "done":
        raise ParseError("%s has no complete PINS section" % path)
    if statement.strip():
        raise ParseError("unfinished pin statement: %s" % statement.strip()[:80])
    if declared != len(pins):
        raise ParseError("%s declares %d pins and holds %d" % (path, declared, len(pins)))
    return pins


def read_def_pin(statement, units, die):
    if units is None or die is None:
        raise ParseError("pins ahead of the units and die area")
    name, clauses = def_clauses(statement)
    pin = new_pin(name)
    ports = [[]]
    for clause in clauses:
        keyword = clause[0] if clause else ""
        if keyword == "DIRECTION":
            pin["direction"] = clause[1]
        elif keyword == "USE":
            pin["use"] = clause[1]
        elif keyword == "PORT":
            if ports[-1]:
                ports.append([])
        elif keyword == "LAYER":
            (x1, y1), (x2, y2) = def_points(clause[2:], 2)
            ports[-1].append(("shape", clause[1], x1, y1, x2, y2))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if clause[-1] != "N":
                raise ParseError("pin %s is placed with orientation %s" % (name, clause[-1]))
            ports[-1].append(("place",) + def_points(clause[1:-1], 1)[0])
        elif not keyword.startswith(DEF_PIN_SKIPPED):
            raise ParseError("pin %s: unread clause + %s" % (name, " ".join(clause)))

    # A port's boxes are offsets from its placement, which may come after them
    for port in ports:
        places = [item for item in port if item[0] == "place"]
        boxes = [item for item in port if item[0] == "shape"]
        if boxes and len(places) != 1:
            raise ParseError("pin %s has a port with %d placements" % (name, len(places)))
        if not boxes and places:
            raise ParseError("pin %s is placed without a shape" % name)
        for _, layer, x1, y1, x2, y2 in boxes:
            x, y = places[0][1] - die[0], places[0][2] - die[1]
            pin["shapes"].append(normal(layer, *(to_nm(value, units) for value in (x1 + x, y1 + y, x2 + x, y2 + y))))
    return name, pin


def read_view(path, macro="dcf"):
    """Pins of a LEF abstract or of a DEF, told apart by the file's extension."""
    extension = os.path.splitext(path)[1].lower()
    if extension == ".lef":
        return read_lef(path, macro)
    if extension == ".def":
        return read_def(path)
    raise ParseError("%s is neither a .lef nor a .def file" % path)


# ============================================================================
# Table
# ============================================================================

def format_nm(value):
    sign = "-" if value < 0 else ""
    return "%s%d.%03d" % (sign, abs(value) // NM_PER_UM, abs(value) % NM_PER_UM)


def table_rows(pins):
    rows = []
    for name in sorted(pins, key=natural_key):
        pin = pins[name]
        for layer, x1, y1, x2, y2 in sorted(pin["shapes"]):
            rows.append([name, pin["direction"], pin["use"], layer] + [format_nm(v) for v in (x1, y1, x2, y2)])
    return rows


def read_table(path):
    """Pins of a table written by this script."""
    pins = {}
    header = None
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if header is None:
            if fields != COLUMNS:
                raise ParseError("%s line %d: the columns are not %s" % (path, number, " ".join(COLUMNS)))
            header = fields
            continue
        if len(fields) != len(COLUMNS) or not all(fields):
            raise ParseError("%s line %d: unread row" % (path, number))
        name, direction, use, layer = fields[:4]
        pin = pins.setdefault(name, {"name": name, "direction": direction, "use": use, "shapes": []})
        if (pin["direction"], pin["use"]) != (direction, use):
            raise ParseError("%s line %d: pin %s changes direction or use" % (path, number, name))
        try:
            pin["shapes"].append(normal(layer, *(to_nm(word) for word in fields[4:])))
        except ParseError as error:
            raise ParseError("%s line %d: %s" % (path, number, error))
    if not pins:
        raise ParseError("%s holds no pins" % path)
    return pins


def main():
    parser = argparse.ArgumentParser(description="Writes the pin table of a LEF abstract or of a DEF.")
    parser.add_argument("view", help="a .lef abstract or a .def layout")
    parser.add_argument("--macro", default="dcf")
    parser.add_argument("--source", required=True, help="what the view is, for the table's header")
    parser.add_argument("--output", "-o", required=True)
    args = parser.parse_args()

    try:
        pins = read_view(args.view, args.macro)
    except (OSError, ParseError, ValueError, IndexError) as error:
        print("pin_table: %s" % error, file=sys.stderr)
        return 1
    rows = table_rows(pins)
    digest = hashlib.sha256(open(args.view, "rb").read()).hexdigest()
    command = shlex.join(["python3"] + sys.argv)

    with open(args.output, "w") as table:
        table.write("# " + "=" * 76 + "\n")
        table.write("# %s\n" % os.path.basename(args.output))
        table.write("# Pins of the %s block, generated\n" % args.macro)
        table.write("# " + "=" * 76 + "\n")
        table.write("# Written by scripts/pin_table.py and not edited by hand.\n")
        table.write("# source:  %s\n" % args.source)
        table.write("# sha256:  %s\n" % digest)
        table.write("# command: %s\n" % command)
        table.write("# One row for each rectangle of a pin, in um from the lower left corner.\n")
        table.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
    print("pin_table: %d pins, %d rectangles in %s" % (len(pins), len(rows), args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
