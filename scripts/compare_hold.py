#!/usr/bin/env python3
# ============================================================================
# compare_hold.py
# Flow hold slack against sign-off, endpoint by endpoint
# ============================================================================

import argparse
import os
import statistics
import sys

COUNTS = (10, 50, 200)
SHOWN = 10


def read_flow(path):
    """Endpoint pin and worst slack, one a line, as report_endpoints.tcl writes them."""
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: unread line")
            slacks[fields[0]] = float(fields[1])
    return slacks


def read_signoff(path):
    """Worst hold or removal slack of each endpoint in the timing facts of sign-off."""
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 7 and fields[0] == "slack" and fields[1] == "min":
                slack = float(fields[4])
                if fields[5] not in slacks or slack < slacks[fields[5]][0]:
                    slacks[fields[5]] = (slack, fields[6])
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Compares the flow's hold slack with sign-off's.")
    parser.add_argument("--flow", action="append", required=True, help="CORNER=FILE of the flow's endpoints")
    parser.add_argument("--signoff", required=True, help="output folder of a sign-off run with the slack check")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    failed = 0
    for entry in args.flow:
        corner, path = entry.split("=", 1)
        facts = os.path.join(args.signoff, "timing", args.mode, corner, "sta.tsv")
        try:
            flow = read_flow(path)
            signoff = read_signoff(facts)
        except (OSError, ValueError) as error:
            print(f"FAIL  {corner}: cannot compare: {error}")
            failed += 1
            continue
        worst = sorted(signoff.items(), key=lambda item: item[1][0])
        if not flow or not worst or worst[0][0] not in flow:
            print(f"FAIL  {corner}: the worst sign-off endpoint is not among the {len(flow)} of the flow")
            failed += 1
            continue
        for count in COUNTS:
            differences = sorted(flow[name] - slack for name, (slack, _) in worst[:count] if name in flow)
            high = differences[int(0.95 * (len(differences) - 1))]
            print(f"note  {corner} {count:4d} worst sign-off endpoints ({len(differences)} in the flow): "
                  f"flow minus sign-off mean {statistics.mean(differences):+.3f}, 95 % {high:+.3f}, "
                  f"largest {max(differences):+.3f}, smallest {min(differences):+.3f} ns")
        print(f"      {'endpoint':<48} {'sign-off':>9} {'flow':>9}  startpoint")
        for name, (slack, start) in worst[:SHOWN]:
            shown = f"{flow[name]:9.4f}" if name in flow else f"{'-':>9}"
            print(f"      {name:<48} {slack:9.4f} {shown}  {start}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
