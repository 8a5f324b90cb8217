#!/usr/bin/env python3
# ============================================================================
# eco_splice.py
# Puts the routed ECO nets into the patched DEF
# ============================================================================

import argparse
import os
import sys

ROUTING_KEYWORDS = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")
SHOWN = 20


class DefFile:
    """The lines of a DEF file and the blocks of its NETS section."""

    def __init__(self, path):
        self.path = path
        # latin-1 and untranslated line ends keep every byte as it was read
        with open(path, encoding="latin-1", newline="") as handle:
            self.lines = handle.read().splitlines(keepends=True)
        self.nets_start = None
        self.nets_end = None
        self.blocks = {}
        self.order = []
        self.parse()

    def fail(self, message):
        raise SystemExit(f"ERROR: {self.path}: {message}")

    def parse(self):
        for index, line in enumerate(self.lines):
            if line.startswith("NETS "):
                self.nets_start = index
            elif line.startswith("END NETS"):
                self.nets_end = index
                break
        if self.nets_start is None or self.nets_end is None:
            self.fail("no NETS section")
        declared = int(self.lines[self.nets_start].split()[1])

        index = self.nets_start + 1
        while index < self.nets_end:
            words = self.lines[index].split()
            if len(words) < 2 or words[0] != "-":
                self.fail(f"line {index + 1} does not start a net")
            name = words[1]
            first = index
            while not self.lines[index].rstrip().endswith(";"):
                index += 1
                if index >= self.nets_end:
                    self.fail(f"net {name} has no end")
            if name in self.blocks:
                self.fail(f"net {name} is given twice")
            self.blocks[name] = (first, index + 1)
            self.order.append(name)
            index += 1
        if len(self.order) != declared:
            self.fail(f"NETS declares {declared} nets and holds {len(self.order)}")

    def block(self, name):
        first, last = self.blocks[name]
        return self.lines[first:last]

    def outside(self):
        """Lines ahead of the net count and from the end of the nets on."""
        return self.lines[:self.nets_start], self.lines[self.nets_end:]


def split_block(lines):
    """Connections and properties of a net, and its wiring."""
    for index, line in enumerate(lines):
        if line.lstrip().startswith(ROUTING_KEYWORDS):
            return lines[:index], lines[index:]
    return lines, []


def header_text(lines):
    text = "".join(lines).rstrip()
    if text.endswith(";"):
        text = text[:-1].rstrip()
    return text


def pin_count(lines):
    return header_text(lines).count("(")


def report(failures, kind, names):
    if names:
        shown = " ".join(names[:SHOWN])
        more = f" and {len(names) - SHOWN} more" if len(names) > SHOWN else ""
        failures.append(f"{len(names)} {kind}: {shown}{more}")


def main():
    parser = argparse.ArgumentParser(description="Splices routed ECO nets into a patched DEF.")
    parser.add_argument("--base", required=True, help="routed DEF that the ECO started from")
    parser.add_argument("--patched", required=True, help="base with the netlist edits and without the changed wires")
    parser.add_argument("--routed", required=True, help="DEF with the routed changed nets")
    parser.add_argument("--nets", required=True, help="changed net names, one a line")
    parser.add_argument("--output", required=True, help="ECO DEF to write")
    args = parser.parse_args()

    with open(args.nets, encoding="latin-1") as handle:
        changed = [line.strip() for line in handle if line.strip()]
    if not changed:
        raise SystemExit(f"ERROR: {args.nets} names no net")
    changed_set = set(changed)

    base = DefFile(args.base)
    patched = DefFile(args.patched)
    routed = DefFile(args.routed)
    failures = []

    # ========================================================================
    # Changed nets
    # ========================================================================

    missing = [name for name in changed if name not in patched.blocks or name not in routed.blocks]
    report(failures, "changed nets missing from the patched or the routed DEF", missing)
    wired = []
    other_pins = []
    unrouted = []
    replacement = {}
    for name in changed:
        if name in missing:
            continue
        patched_header, patched_wiring = split_block(patched.block(name))
        routed_header, routed_wiring = split_block(routed.block(name))
        if patched_wiring:
            wired.append(name)
        if header_text(patched_header) != header_text(routed_header):
            other_pins.append(name)
        if not routed_wiring and pin_count(patched_header) >= 2:
            unrouted.append(name)
        replacement[name] = routed.block(name)
    report(failures, "changed nets still wired in the patched DEF", wired)
    report(failures, "changed nets whose connections differ between the patched and the routed DEF", other_pins)
    report(failures, "changed nets without wiring in the routed DEF", unrouted)

    # ========================================================================
    # Splice
    # ========================================================================

    head, tail = patched.outside()
    output = head + [patched.lines[patched.nets_start]]
    for name in patched.order:
        output.extend(replacement.get(name, patched.block(name)))
    output.extend(tail)

    # ========================================================================
    # Held nets and the rest against the base
    # ========================================================================

    # The result is read back and held against the base, so that a patched
    # DEF that lost or moved any other wire fails here and not at sign-off.
    # It takes its name only once every check has passed.
    scratch = args.output + ".part"
    with open(scratch, "w", encoding="latin-1", newline="") as handle:
        handle.writelines(output)
    final = DefFile(scratch)
    # New nets of the ECO raise the count of the NETS line alone, which the
    # parse holds to the nets that follow it, so that line is left out here.
    base_head, base_tail = base.outside()
    final_head, final_tail = final.outside()
    if final_head != base_head or final_tail != base_tail:
        outside = final_head + final_tail
        base_outside = base_head + base_tail
        differing = sum(1 for line, base_line in zip(outside, base_outside) if line != base_line)
        if len(outside) == len(base_outside):
            failures.append(f"{differing} of {len(outside)} lines outside the nets differ from the base")
        else:
            failures.append(f"the DEF has {len(outside)} lines outside its nets and the base {len(base_outside)}")
    changed_wiring = []
    changed_pins = []
    added = []
    for name in final.order:
        if name in changed_set:
            continue
        if name not in base.blocks:
            added.append(name)
            continue
        final_header, final_wiring = split_block(final.block(name))
        base_header, base_wiring = split_block(base.block(name))
        if final_wiring != base_wiring:
            changed_wiring.append(name)
        if header_text(final_header) != header_text(base_header):
            changed_pins.append(name)
    removed = [name for name in base.order if name not in final.blocks and name not in changed_set]
    report(failures, "unlisted nets whose wiring differs from the base", changed_wiring)
    report(failures, "unlisted nets whose connections differ from the base", changed_pins)
    report(failures, "unlisted nets that the base lacks", added)
    report(failures, "unlisted nets of the base that are gone", removed)

    held = len(final.order) - len(changed_set & set(final.blocks))
    print(f"eco_splice: {len(replacement)} changed nets spliced, {held} other nets as in the base, "
          f"{len(output)} lines")
    if failures:
        for failure in failures:
            print(f"ERROR: eco_splice: {failure}")
        print(f"eco_splice: the result stays in {scratch}")
        return 1
    os.replace(scratch, args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
