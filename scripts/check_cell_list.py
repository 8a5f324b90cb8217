#!/usr/bin/env python3
# ============================================================================
# check_cell_list.py
# Counts netlist or DEF instances against the approved list
# ============================================================================

import argparse
import collections
import fnmatch
import re
import sys

KIT_PREFIXES = ("sky130_fd_sc_", "sky130_ef_sc_")


# ============================================================================
# Readers
# ============================================================================

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def verilog_modules(path):
    """Instances of each module as (master, name) pairs, and the top."""
    text = strip_comments(open(path).read())
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)(.*?)\bendmodule\b", text, re.S):
        body = match.group(2)
        instances = []
        for statement in body.split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] in ("input", "output", "inout", "wire", "reg", "logic",
                                             "assign", "supply0", "supply1", "tri", "parameter",
                                             "localparam", "genvar", "integer", "specify"):
                continue
            instance = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(",
                                statement, re.S)
            if instance:
                instances.append((instance.group(1), instance.group(3)))
        modules[match.group(1)] = instances
    if not modules:
        raise ValueError("no module found in %s" % path)

    instantiated = {master for instances in modules.values() for master, _ in instances}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        raise ValueError("expected one top module in %s, found %s" % (path, ", ".join(tops) or "none"))
    return modules, tops[0]


def flat_counts(modules, module):
    counts = collections.Counter()
    for master, _ in modules[module]:
        if master in modules:
            counts.update(flat_counts(modules, master))
        else:
            counts[master] += 1
    return counts


def verilog_instances(path):
    """Flat instance counts by master, hierarchy expanded."""
    modules, top = verilog_modules(path)
    return flat_counts(modules, top)


def print_by_instance(path):
    """Flat cell and macro counts of each module instance of the top."""
    modules, top = verilog_modules(path)
    print("%-28s %-28s %8s %7s" % ("instance", "module", "cells", "macros"))
    total = collections.Counter()
    for master, name in sorted(modules[top], key=lambda pair: pair[1]):
        counts = flat_counts(modules, master) if master in modules else collections.Counter({master: 1})
        macros = sum(count for cell, count in counts.items() if not cell.startswith(KIT_PREFIXES))
        cells = sum(counts.values()) - macros
        total.update(counts)
        if master in modules:
            print("%-28s %-28s %8d %7d" % (name.lstrip("\\"), master, cells, macros))
    loose = sum(count for master, count in total.items() if master.startswith(KIT_PREFIXES))
    print("%-28s %-28s %8d" % ("(all)", top, loose))


def def_instances(path):
    counts = collections.Counter()
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section in %s" % path)
    declared = int(section.group(1))
    for statement in section.group(2).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            counts[words[2]] += 1
    if declared != sum(counts.values()):
        raise ValueError("COMPONENTS declares %d instances, %d read" % (declared, sum(counts.values())))
    return counts


# ============================================================================
# Check
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Count instances against the approved cell list.")
    parser.add_argument("design", help="Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--approved", default="build/cells/approved.txt")
    parser.add_argument("--macro", action="append", default=[],
                        help="pattern of a macro master that may stand in the design")
    parser.add_argument("--by-instance", action="store_true",
                        help="only list the cells of each module instance of the top")
    args = parser.parse_args()

    if args.by_instance:
        print_by_instance(args.design)
        return 0

    try:
        approved = {line.strip() for line in open(args.approved) if line.strip()}
        if not approved:
            raise ValueError("approved list %s is empty" % args.approved)
        if args.design.endswith((".def", ".def.gz")):
            counts = def_instances(args.design)
        else:
            counts = verilog_instances(args.design)
    except (OSError, ValueError) as error:
        print("check_cell_list: FAIL, cannot check: %s" % error)
        return 1
    if not counts:
        print("check_cell_list: FAIL, no instance found in %s" % args.design)
        return 1

    outside = collections.Counter()
    unknown = collections.Counter()
    macros = collections.Counter()
    for master, count in counts.items():
        if master in approved:
            continue
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in args.macro):
            macros[master] += count
        elif master.startswith(KIT_PREFIXES):
            outside[master] += count
        else:
            unknown[master] += count

    total = sum(counts.values())
    print("check_cell_list: %s, %d instances of %d masters" % (args.design, total, len(counts)))
    for master, count in sorted(macros.items()):
        print("  macro    %-44s %6d" % (master, count))
    for master, count in sorted(outside.items()):
        print("  outside  %-44s %6d" % (master, count))
    for master, count in sorted(unknown.items()):
        print("  unknown  %-44s %6d" % (master, count))

    failed = sum(outside.values()) + sum(unknown.values())
    if failed:
        print("check_cell_list: FAIL, %d instances outside the approved list" % failed)
        return 1
    print("check_cell_list: PASS, every cell instance is on the approved list")
    return 0


if __name__ == "__main__":
    sys.exit(main())
