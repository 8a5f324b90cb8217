#!/usr/bin/env python3
# ============================================================================
# check_flow_logs.py
# Constraint and error messages in the layout stage logs
# ============================================================================

import argparse
import os
import re
import sys

STAGES = ["floorplan", "scan_swap", "pdn", "scan_stitch", "place", "checks"]

# Each message of the timing engine fails. In these stages they come from the
# constraints (an object that matches nothing, a command left with an empty
# list), and clean constraints give none.
CONSTRAINT = re.compile(r"^\[(WARNING|ERROR) STA-\d+\]|^Warning: .*(not found|no objects|matches nothing)", re.I)
ERROR      = re.compile(r"^\[ERROR [A-Z]+-\d+\]|^Error: ")
CHECKS_END = re.compile(r"^flow checks: (\S+), (\d+) failed$")


def main():
    parser = argparse.ArgumentParser(description="Read the layout stage logs for constraint and error messages.")
    parser.add_argument("layout_dir", help="folder of the stage logs")
    parser.add_argument("--stages", nargs="+", default=STAGES, help="logs to read, by stage name")
    args = parser.parse_args()

    failed = 0
    for stage in args.stages:
        path = os.path.join(args.layout_dir, stage + ".log")
        if not os.path.isfile(path):
            print("FAIL  %-12s no log %s" % (stage, path))
            failed += 1
            continue
        constraint_lines = []
        error_lines = []
        checks_end = None
        with open(path, errors="replace") as handle:
            for line in handle:
                line = line.rstrip("\n")
                if CONSTRAINT.search(line):
                    constraint_lines.append(line)
                elif ERROR.search(line):
                    error_lines.append(line)
                match = CHECKS_END.match(line)
                if match:
                    checks_end = int(match.group(2))

        problems = []
        if constraint_lines:
            problems.append("%d constraint messages, first: %s" % (len(constraint_lines), constraint_lines[0]))
        if error_lines:
            problems.append("%d errors, first: %s" % (len(error_lines), error_lines[0]))
        if stage == "checks" and checks_end is None:
            problems.append("the checks did not reach their summary line")
        elif stage == "checks" and checks_end:
            problems.append("%d flow checks failed" % checks_end)

        if problems:
            print("FAIL  %-12s %s" % (stage, "; ".join(problems)))
            failed += 1
        else:
            print("PASS  %-12s no constraint message, no error" % stage)

    print("flow logs: %s, %d of %d logs failed" % ("PASS" if failed == 0 else "FAIL", failed, len(args.stages)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
