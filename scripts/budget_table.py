#!/usr/bin/env python3
"""Table of each slice boundary group's measured sides in the four placed slices, from the flat boundary check's lines."""

import argparse
import re
import sys

LINE = re.compile(r"^(PASS|FAIL|WAIVED) boundary (\w+) (\w+) u_slice_(\w+)/(\w+) \((\d+) pins\): top side ([\d.-]+) ps, "
                  r"slice side ([\d.-]+) ps, slack ([\d.-]+) ps")
CONTEXTS = ["sw", "nw", "se", "ne"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="output of make signoff-boundary")
    parser.add_argument("--run", required=True, help="name of the layouts that the log comes from")
    args = parser.parse_args()

    figures, verdicts = {}, {}
    with open(args.log) as log:
        for line in log:
            match = LINE.match(line)
            if not match:
                continue
            verdict, mode, corner, context, port, _, top, slice_side, _ = match.groups()
            figures[(mode, corner, port, context)] = (float(top), float(slice_side))
            verdicts.setdefault((mode, corner), set()).add(verdict)
    if not figures:
        print(f"budget_table: no boundary lines in {args.log}", file=sys.stderr)
        return 1

    ports = sorted({key[2] for key in figures})
    print(f".. Written by scripts/budget_table.py from the flat boundary check of {args.run}.")
    print()
    for mode, corner in [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]:
        if (mode, corner) not in verdicts:
            print(f"budget_table: no {mode} {corner} lines", file=sys.stderr)
            return 1
        verdict = "FAIL" if "FAIL" in verdicts[(mode, corner)] else "PASS"
        print(f".. list-table:: Top side / slice side in ps, {mode} {corner} ({verdict})")
        print("   :header-rows: 1")
        print()
        print("   * - Group")
        for context in CONTEXTS:
            print(f"     - ``u_slice_{context}``")
        for port in ports:
            print(f"   * - ``{port}``")
            for context in CONTEXTS:
                value = figures.get((mode, corner, port, context))
                print(f"     - {value[0]:.1f} / {value[1]:.1f}" if value else "     - no path")
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
