#!/usr/bin/env python3
"""Short excerpt of the flat timing reports: each worst path's ends, times and slack, and the boundary check's lines."""

import argparse
import re
import sys

KEEP = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type):|data arrival time|data required time|slack \(")


def excerpt_paths(path):
    lines = []
    with open(path) as report:
        for line in report:
            line = line.rstrip()
            if line.startswith("== "):
                lines.append("")
                lines.append(line)
            elif KEEP.search(line.strip()):
                lines.append("  " + line.strip())
    if not any("slack" in line for line in lines):
        raise ValueError(f"{path} holds no path")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--boundary-log", required=True, help="output of make signoff-boundary")
    parser.add_argument("--run", required=True, help="name of the layouts that the reports come from")
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    print(f"Written by scripts/flat_excerpt.py from the flat timing of {args.run}.")
    print("Sides and slack in ps, setup at the mode's corner; budgets from the specification (Budgets, Slice boundary).")
    print()
    print("Boundary groups (make signoff-boundary)")
    count = 0
    with open(args.boundary_log) as log:
        for line in log:
            if re.match(r"^(PASS|FAIL|WAIVED) boundary", line):
                print("  " + line.rstrip())
                count += 1
    if count == 0:
        print(f"flat_excerpt: no boundary lines in {args.boundary_log}", file=sys.stderr)
        return 1
    for report in args.reports:
        try:
            lines = excerpt_paths(report)
        except (OSError, ValueError) as error:
            print(f"flat_excerpt: {error}", file=sys.stderr)
            return 1
        print()
        print(f"Worst paths ({report.rsplit('/', 1)[-1]})")
        print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
