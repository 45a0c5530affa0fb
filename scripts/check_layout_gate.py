#!/usr/bin/env python3
"""Layout gate of a level's last stage: slack, constraints, macros, supplies, routing."""

import argparse
import re
import sys

# Counts that must be zero, and slacks that must not be negative
EXPECTED = ["unconstrained_endpoints", "illegal_macros", "unconnected_supply_pins", "unrouted_nets", "router_markers"]
SLACKS = re.compile(r"^(setup|hold)_slack_\w+$")


def pending_keys(path):
    keys = set()
    try:
        with open(path) as pending:
            for line in pending:
                if line.strip() and not line.startswith("#"):
                    keys.add(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--log", help="the stage's log, searched for constraints that named nothing")
    parser.add_argument("--unmatched-ids", default="", help="message ids of the timer for an object not found")
    args = parser.parse_args()

    # Read every gate line, and refuse any other line
    items = {}
    try:
        with open(args.report) as report:
            for number, line in enumerate(report, 1):
                match = re.match(r"^gate: (\w+) (-?\d+(?:\.\d+)?)$", line.strip())
                if not match:
                    print(f"FAIL layout_gate {args.level}: line {number} of {args.report} does not parse: {line.strip()}")
                    return 1
                items[match.group(1)] = float(match.group(2))
    except FileNotFoundError:
        print(f"FAIL layout_gate {args.level}: no report {args.report}")
        return 1

    # Count the constraints that named nothing, from the messages of the stage's log
    if args.log:
        ids = args.unmatched_ids.split()
        if not ids:
            print(f"FAIL layout_gate {args.level}: no message ids to search {args.log} with")
            return 1
        try:
            with open(args.log, errors="replace") as log:
                items["unmatched_constraints"] = float(sum(1 for line in log if any(f"[WARNING {id}]" in line for id in ids)))
        except FileNotFoundError:
            print(f"FAIL layout_gate {args.level}: no log {args.log}")
            return 1

    missing = [key for key in EXPECTED if key not in items]
    slacks = [key for key in items if SLACKS.match(key)]
    if missing or not slacks:
        print(f"FAIL layout_gate {args.level}: report lacks {', '.join(missing) or 'slack lines'}")
        return 1

    # Judge each item; a miss that signoff/pending lists is printed but does not fail
    listed = pending_keys(args.pending)
    status = 0
    for key, value in items.items():
        good = value >= 0.0 if SLACKS.match(key) else value == 0.0
        row = f"layout_{args.level}_{key}"
        if good:
            verdict = "PASS"
        elif row in listed:
            verdict = "LISTED"
        else:
            verdict = "FAIL"
            status = 1
        print(f"{verdict} {row}: {value:g}")
    print(f"layout_gate {args.level}: {'FAIL' if status else 'PASS'} ({args.report})")
    return status


if __name__ == "__main__":
    sys.exit(main())
