#!/usr/bin/env python3
# ============================================================================
# endpoints_by_unit.py
# Setup endpoint slack summed up by unit
# ============================================================================
"""Reads the endpoint list of flow/report_endpoints.tcl and prints, for each
top-level instance, its worst setup slack and how many endpoints miss or lie
within 0.5 and 1.0 ns, then the SRAM port-gate enables and the recovery
paths."""

import argparse
import collections
import re
import sys

GROUP_LINE = re.compile(r"max_delay/setup group (.*)")
END_LINE = re.compile(r"(\S+) \((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)")
CLOCK_GROUPS = ("clk_core", "clk_sample")


def read_endpoints(path):
    group = None
    rows = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = GROUP_LINE.match(line)
            if match:
                group = match.group(1)
                continue
            match = END_LINE.match(line)
            if match:
                rows.append((group, match.group(1), float(match.group(5))))
            elif re.search(r"\((MET|VIOLATED)\)", line):
                sys.exit(f"endpoints_by_unit: line not understood: {line}")
    if not rows:
        sys.exit(f"endpoints_by_unit: no endpoint in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    args = parser.parse_args()
    rows = read_endpoints(args.report)

    # registers by unit
    units = collections.defaultdict(list)
    for group, endpoint, slack in rows:
        if group in CLOCK_GROUPS and "/" in endpoint and "/u_cell/GATE" not in endpoint:
            units[endpoint.split("/")[0]].append((slack, endpoint))
    print(f"{'unit':16s} {'worst':>7s} {'miss':>5s} {'<0.5':>5s} {'<1.0':>5s}  worst endpoint")
    for unit, ends in sorted(units.items(), key=lambda item: min(item[1])[0]):
        worst = min(ends)
        if worst[0] > 2.0:
            continue
        print(f"{unit:16s} {worst[0]:7.2f} {sum(s < 0 for s, _ in ends):5d} "
              f"{sum(s < 0.5 for s, _ in ends):5d} {sum(s < 1.0 for s, _ in ends):5d}  {worst[1]}")

    # clock-gate enables of the SRAM ports
    gates = sorted((slack, endpoint) for group, endpoint, slack in rows
                   if re.search(r"u_(read|write)_gate/u_cell/GATE$", endpoint))
    print(f"\nSRAM port-gate enables: {len(gates)}, worst {gates[0][0]:.2f} ns at {gates[0][1]}"
          if gates else "\nSRAM port-gate enables: none found")

    # recovery of the reset release
    recovery = sorted((slack, endpoint) for group, endpoint, slack in rows if group == "asynchronous")
    print(f"recovery endpoints: {len(recovery)}, worst {recovery[0][0]:.2f} ns at {recovery[0][1]}"
          if recovery else "recovery endpoints: none found")


if __name__ == "__main__":
    main()
