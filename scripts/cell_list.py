#!/usr/bin/env python3
# ============================================================================
# cell_list.py
# Derives the approved sky130_fd_sc_hd cell list by removal
# ============================================================================

import argparse
import collections
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd")
FLOW = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

DEFAULT_LIBERTY = os.path.join(KIT, "lib", "sky130_fd_sc_hd__ss_100C_1v60.lib")
DEFAULT_LEF = [os.path.join(KIT, "lef", "sky130_fd_sc_hd.lef"), os.path.join(KIT, "lef", "sky130_ef_sc_hd.lef")]
DEFAULT_SPICE = os.path.join(KIT, "spice", "sky130_fd_sc_hd.spice")
DEFAULT_PLATFORM = os.path.join(FLOW, "platforms", "sky130hd", "config.mk")

PHYSICAL_CLASSES = ("SPACER", "WELLTAP", "ANTENNACELL")
STACK_LIMIT = 4


# ============================================================================
# Liberty
# ============================================================================

def read_liberty(path):
    cells = {}
    stack = []
    cell = None
    pin = None
    group_pattern = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
    attribute_pattern = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')

    with open(path) as handle:
        for line in handle:
            group = group_pattern.match(line)
            if group:
                kind, name = group.group(1), group.group(2).split(",")[0].strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "sequential": None}
                    cells[name] = cell
                elif cell is not None and len(stack) == 3:
                    if kind == "pin":
                        pin = {"direction": None, "function": None, "three_state": None}
                        cell["pins"][name] = pin
                    elif kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                        cell["sequential"] = cell["sequential"] or kind
                closing = line.count("}") - line.count("{") + 1
                for _ in range(max(closing, 0)):
                    stack.pop()
                continue

            attribute = attribute_pattern.match(line)
            if attribute and cell is not None:
                key, value = attribute.group(1), attribute.group(2).strip()
                if len(stack) == 2 and key == "clock_gating_integrated_cell":
                    cell["sequential"] = "clock_gate"
                elif len(stack) == 2 and key == "area":
                    cell["area"] = float(value)
                elif len(stack) == 3 and stack[-1] == "pin" and key in pin:
                    pin[key] = value

            for _ in range(line.count("}") - line.count("{")):
                stack.pop()
                if len(stack) < 3:
                    pin = None
                if len(stack) < 2:
                    cell = None
    return cells


# ============================================================================
# LEF and SPICE
# ============================================================================

def read_lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "CLASS" and macro and macro not in classes:
                    classes[macro] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return classes


def read_spice_stacks(path):
    """Longest series chain of each device type from its rail, per cell."""
    text = open(path).read()
    stacks = {}
    pattern = re.compile(r"^\.subckt (\S+) ([^\n]*)\n(.*?)^\.ends", re.M | re.S | re.I)
    for match in pattern.finditer(text):
        name, ports, body = match.group(1), set(match.group(2).split()), match.group(3)
        devices = []
        for line in body.splitlines():
            fields = line.split()
            if len(fields) >= 6 and fields[0][0] in "XxMm" and "fet" in fields[5]:
                kind = "n" if "nfet" in fields[5] else "p"
                devices.append((fields[1], fields[2], fields[3], kind))
        gate_nets = {device[1] for device in devices}
        kinds_on_net = collections.defaultdict(set)
        for drain, _, source, kind in devices:
            kinds_on_net[drain].add(kind)
            kinds_on_net[source].add(kind)

        heights = {}
        for kind, rail in (("n", "VGND"), ("p", "VPWR")):
            neighbours = collections.defaultdict(set)
            for drain, _, source, device_kind in devices:
                if device_kind == kind:
                    neighbours[drain].add(source)
                    neighbours[source].add(drain)

            # a stack node joins channels of one type only and drives no gate
            def inside_stack(net):
                return net not in ports and net not in gate_nets and kinds_on_net[net] == {kind}

            best = 0
            pending = [(rail, 0, frozenset([rail]))]
            while pending:
                net, depth, seen = pending.pop()
                for following in neighbours[net]:
                    if following in seen:
                        continue
                    if inside_stack(following):
                        pending.append((following, depth + 1, seen | {following}))
                    elif following != rail:
                        best = max(best, depth + 1)
            heights[kind] = best
        stacks[name] = heights
    return stacks


def read_platform_exclusions(path):
    text = open(path).read().replace("\\\n", " ")
    cells = []
    for match in re.finditer(r"^\s*(?:export\s+)?DONT_USE_CELLS\s*[+:?]?=\s*(.*)$", text, re.M):
        cells.extend(match.group(1).split())
    return cells


# ============================================================================
# Boolean functions
# ============================================================================

class Expression:
    """Liberty function text to a truth table over the given inputs."""

    def __init__(self, text, inputs):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'&|^()+*]", text)
        self.position = 0
        self.inputs = inputs
        self.rows = 1 << len(inputs)
        self.full = (1 << self.rows) - 1

    def variable(self, name):
        index = self.inputs.index(name)
        return sum(1 << row for row in range(self.rows) if (row >> index) & 1)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        value = self.parse_or()
        if self.peek() is not None:
            raise ValueError("trailing text in function")
        return value

    def parse_or(self):
        value = self.parse_xor()
        while self.peek() in ("|", "+"):
            self.take()
            value |= self.parse_xor()
        return value

    def parse_xor(self):
        value = self.parse_and()
        while self.peek() == "^":
            self.take()
            value ^= self.parse_and()
        return value

    def parse_and(self):
        value = self.parse_not()
        while self.peek() is not None and self.peek() not in ("|", "+", "^", ")"):
            if self.peek() in ("&", "*"):
                self.take()
            value &= self.parse_not()
        return value

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return self.full & ~self.parse_not()
        value = self.parse_atom()
        while self.peek() == "'":
            self.take()
            value = self.full & ~value
        return value

    def parse_atom(self):
        token = self.take()
        if token == "(":
            value = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parenthesis")
            return value
        if token == "0":
            return 0
        if token == "1":
            return self.full
        if token in self.inputs:
            return self.variable(token)
        raise ValueError("unknown term %r" % token)


def prime_implicants(table, count):
    """Primes of a positive-unate function, as sets of input indexes."""
    ones = [row for row in range(1 << count) if (table >> row) & 1]
    minimal = []
    for row in sorted(ones, key=lambda value: bin(value).count("1")):
        if not any(row & term == term for term in minimal):
            minimal.append(row)
    return [frozenset(index for index in range(count) if (term >> index) & 1) for term in minimal]


def is_positive_unate(table, count):
    for index in range(count):
        for row in range(1 << count):
            if not (row >> index) & 1:
                if (table >> row) & 1 and not (table >> (row | 1 << index)) & 1:
                    return False
    return True


def two_level_form(table, count):
    """AND-OR or OR-AND form of a positive-unate function, if read-once."""
    terms = prime_implicants(table, count)
    used = set().union(*terms) if terms else set()
    if len(used) == count and sum(len(term) for term in terms) == count:
        return "sum", [len(term) for term in terms]
    full = (1 << (1 << count)) - 1
    dual = 0
    for row in range(1 << count):
        if not (table >> (row ^ ((1 << count) - 1))) & 1:
            dual |= 1 << row
    dual &= full
    clauses = prime_implicants(dual, count)
    used = set().union(*clauses) if clauses else set()
    if len(used) == count and sum(len(clause) for clause in clauses) == count:
        return "product", [len(clause) for clause in clauses]
    return None, []


def analyse_logic(cell_info):
    """Family and pull-down / pull-up stack heights from the function."""
    inputs = sorted(name for name, pin in cell_info["pins"].items() if pin["direction"] == "input")
    outputs = [name for name, pin in cell_info["pins"].items() if pin["direction"] == "output"]
    count = len(inputs)
    tables = {}
    for name in outputs:
        function = cell_info["pins"][name]["function"]
        if function is None:
            return None
        tables[name] = Expression(function, inputs).parse()
        three_state = cell_info["pins"][name]["three_state"]
        if three_state:
            tables[name + ":enable"] = Expression(three_state, inputs).parse()
    result = {"inputs": inputs, "outputs": outputs, "tables": tables,
              "family": "other", "heights": None, "form": ""}
    if len(outputs) != 1 or len(tables) != 1 or count == 0:
        return result

    # inputs named *_N enter inverted, so fold them back before the analysis
    table = tables[outputs[0]]
    inverted_mask = sum(1 << index for index, name in enumerate(inputs) if name.endswith("_N"))
    rows = 1 << count
    effective = 0
    for row in range(rows):
        if (table >> (row ^ inverted_mask)) & 1:
            effective |= 1 << row
    complement = ((1 << rows) - 1) & ~effective
    if is_positive_unate(effective, count):
        inverting, core = False, effective
    elif is_positive_unate(complement, count):
        inverting, core = True, complement
    else:
        return result

    shape, sizes = two_level_form(core, count)
    if shape is None:
        result["family"] = "unate"
        return result

    # the pull-down network of the main stage conducts when the core is 1
    if shape == "sum":
        heights = (max(sizes), len(sizes))
        if len(sizes) == 1:
            family = "NAND" if inverting else "AND"
        elif max(sizes) == 1:
            family = "NOR" if inverting else "OR"
        else:
            family = "AOI" if inverting else "AO"
        form = " | ".join("AND%d" % size for size in sizes)
    else:
        heights = (len(sizes), max(sizes))
        if len(sizes) == 1:
            family = "NOR" if inverting else "OR"
        elif max(sizes) == 1:
            family = "NAND" if inverting else "AND"
        else:
            family = "OAI" if inverting else "OA"
        form = " & ".join("OR%d" % size for size in sizes)
    result.update(family=family, heights=heights, form=form, inverting=inverting)
    return result


# ============================================================================
# Classification
# ============================================================================

def drive_strength(name):
    match = re.search(r"_(\d+)$", name)
    return int(match.group(1)) if match else None


def is_delay_cell(short_name, logic):
    return re.match(r"(clk)?dly", short_name) is not None and logic is not None \
        and len(logic["inputs"]) == 1 and logic["family"] in ("AND", "OR")


def classify(args):
    liberty = read_liberty(args.liberty)
    lef_classes = read_lef_classes(args.lef)
    stacks = read_spice_stacks(args.spice)
    platform = read_platform_exclusions(args.platform)
    if not liberty or not lef_classes or not stacks or not platform:
        sys.exit("cell_list: a view could not be read (Liberty %d, LEF %d, SPICE %d, platform %d)"
                 % (len(liberty), len(lef_classes), len(stacks), len(platform)))

    records = {}
    for name in sorted(lef_classes):
        short = name.split("__", 1)[-1]
        info = liberty.get(name)
        record = {"name": name, "short": short, "lef_class": lef_classes[name],
                  "kind": None, "removed": None, "notes": [], "logic": None,
                  "structure": stacks.get(name)}
        records[name] = record

        if name in platform:
            record["removed"] = "standing exclusion of the flow's sky130hd platform"

        if any(word in lef_classes[name] for word in PHYSICAL_CLASSES):
            record["kind"] = "physical"
            continue
        if info is None:
            record["kind"] = "no timing view"
            record["removed"] = record["removed"] or "no Liberty view, so no tool may place it"
            continue
        if info["sequential"]:
            record["kind"] = "sequential (%s)" % info["sequential"]
            continue

        logic = analyse_logic(info)
        record["logic"] = logic
        outputs = [info["pins"][pin]["function"] for pin in logic["outputs"]] if logic else []
        if logic and outputs and all(function in ("0", "1") for function in outputs):
            record["kind"] = "tie"
            continue
        if is_delay_cell(short, logic):
            record["kind"] = "delay"
            record["removed"] = record["removed"] or "delay cell, so hold repair must use plain buffers"
            continue
        three_state = logic and any(":enable" in key for key in logic["tables"])
        if logic and not three_state and len(logic["inputs"]) == 1 and logic["family"] in ("AND", "OR", "NAND", "NOR"):
            record["kind"] = "inverter" if logic["inverting"] else "buffer"
            continue
        record["kind"] = "three-state logic" if three_state else "logic"

    return records


def apply_stack_rule(records):
    for record in records.values():
        logic = record["logic"]
        if not record["kind"] or not record["kind"].endswith("logic") or not logic:
            continue
        structure = record["structure"] or {}
        structural = (structure.get("n", 0), structure.get("p", 0))
        if logic["heights"] is None:
            if max(structural) >= STACK_LIMIT:
                record["notes"].append("structure holds a %d-high stack in a form that is not two-level"
                                       % max(structural))
                record["removed"] = record["removed"] or "four-high series stack"
            continue

        if structural != logic["heights"]:
            record["notes"].append("function gives stacks %d/%d, structure %d/%d"
                                   % (logic["heights"] + structural))
        height = max(logic["heights"] + structural)
        if height < STACK_LIMIT:
            continue

        # a non-inverting cell is the inverting stage followed by an output inverter
        family = logic["family"]
        if family in ("NAND", "NOR") and len(logic["inputs"]) == STACK_LIMIT:
            reason = "4-input %s, %d-high series stack" % (family, height)
        elif family in ("AND", "OR") and len(logic["inputs"]) == STACK_LIMIT:
            reason = "holds a 4-input %s stage, %d-high series stack" % ("N" + family, height)
        elif family in ("AOI", "OAI"):
            reason = "%s with a %d-high series stack" % (family, height)
        elif family in ("AO", "OA"):
            reason = "holds an %sI stage with a %d-high series stack" % (family, height)
        else:
            continue
        record["removed"] = record["removed"] or reason


def apply_drive_rule(records):
    groups = collections.defaultdict(list)
    for record in records.values():
        if record["kind"] in ("logic", "three-state logic") and record["logic"]:
            logic = record["logic"]
            key = (tuple(logic["inputs"]), tuple(sorted(logic["tables"].items())))
            groups[key].append(record)
    for members in groups.values():
        strengths = [drive_strength(record["short"]) for record in members]
        if None in strengths:
            continue
        lowest = min(strengths)
        names = ", ".join(sorted(record["short"] for record in members))
        for record, strength in zip(members, strengths):
            record["notes"].append("drives of this function: %s" % names)
            if strength == lowest:
                record["removed"] = record["removed"] or "minimum drive (%d) of its function" % lowest


# ============================================================================
# Report and lists
# ============================================================================

def describe(record):
    logic = record["logic"]
    parts = [record["kind"] or "-"]
    if logic and logic["heights"] and record["kind"].endswith("logic"):
        parts.append("%s %s" % (logic["family"], logic["form"]))
        parts.append("function stacks n%d/p%d" % logic["heights"])
    elif logic and record["kind"].endswith("logic"):
        parts.append("not a two-level form" if logic["family"] in ("other", "unate") else logic["family"])
    if record["structure"] and record["kind"] not in ("physical",):
        parts.append("structure stacks n%d/p%d" % (record["structure"]["n"], record["structure"]["p"]))
    return "; ".join(parts)


def write_outputs(records, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    removed = sorted(name for name, record in records.items() if record["removed"])
    approved = sorted(name for name, record in records.items() if not record["removed"])
    with open(os.path.join(out_dir, "dont_use.txt"), "w") as handle:
        handle.write("".join(name + "\n" for name in removed))
    with open(os.path.join(out_dir, "approved.txt"), "w") as handle:
        handle.write("".join(name + "\n" for name in approved))

    with open(os.path.join(out_dir, "report.txt"), "w") as handle:
        handle.write("# cell       decision  reason  |  class, form, stacks (pull-down n / pull-up p)\n")
        for name in sorted(records):
            record = records[name]
            decision = "removed" if record["removed"] else "kept"
            reason = record["removed"] or "no rule removes it"
            handle.write("%-40s %-8s %s  |  %s\n" % (record["short"], decision, reason, describe(record)))
            for note in record["notes"]:
                handle.write("%-40s %-8s %s\n" % ("", "", note))
        counts = collections.Counter((record["kind"], bool(record["removed"])) for record in records.values())
        handle.write("\n# summary by class: kept / removed\n")
        for kind in sorted({kind for kind, _ in counts}, key=str):
            handle.write("# %-24s %4d %4d\n" % (kind, counts[(kind, False)], counts[(kind, True)]))
        handle.write("# %-24s %4d %4d\n" % ("all", len(approved), len(removed)))
    return approved, removed


def main():
    parser = argparse.ArgumentParser(description="Derive the dont-use and approved cell lists.")
    parser.add_argument("--liberty", default=DEFAULT_LIBERTY)
    parser.add_argument("--lef", nargs="+", default=DEFAULT_LEF)
    parser.add_argument("--spice", default=DEFAULT_SPICE)
    parser.add_argument("--platform", default=DEFAULT_PLATFORM)
    parser.add_argument("--out", default="build/cells")
    args = parser.parse_args()

    records = classify(args)
    apply_stack_rule(records)
    apply_drive_rule(records)
    approved, removed = write_outputs(records, args.out)

    mismatches = [record["short"] for record in records.values()
                  if any(note.startswith("function gives") for note in record["notes"])
                  and record["kind"].endswith("logic")]
    print("cell_list: %d cells read, %d approved, %d removed; report in %s/report.txt"
          % (len(records), len(approved), len(removed), args.out))
    for record in sorted(records.values(), key=lambda item: item["short"]):
        if record["removed"]:
            print("  removed %-36s %s" % (record["short"], record["removed"]))
    if mismatches:
        print("cell_list: function and structure disagree on %s" % ", ".join(sorted(mismatches)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
