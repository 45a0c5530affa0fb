#!/usr/bin/env python3
"""Short excerpt of a sign-off run's report, for runs/signoff/."""

import argparse
import json
import sys

# Items worth a line of their own when they pass; every item that does not pass is printed
NOTED = ("setup/func/SS", "hold/func/FF", "setup/shift/SS", "hold/shift/FF", "drop/", "total", "lines", "branches",
         "all", "control", "rules", "opens", "deck", "port_skew/func/SS", "synth/test=workload",
         "final/test=workload", "outputs", "cells", "all_levels")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--run", required=True, help="name of the run, for the heading")
    args = parser.parse_args()
    try:
        with open(args.report) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        print(f"signoff_excerpt: cannot read {args.report}: {error}", file=sys.stderr)
        return 1

    print(f"# Excerpt of the sign-off report of {report['name']}, {args.run}")
    print(f"# Written by scripts/signoff_excerpt.py from {args.report}")
    print(f"verdict: {report['verdict']}")
    for name, check in report["checks"].items():
        items = check["items"]
        passed = sum(1 for item in items if item["status"] == "pass")
        print(f"{check['status'].upper():7} {name:12} {passed} of {len(items)} items, {check['seconds']:.0f} s")
        for item in items:
            if item["status"] != "pass" or any(key in item["name"] for key in NOTED):
                print(f"        {item['status']} {item['name']}: {item['text'][:200]}")
        for note in check.get("notes", []):
            print(f"        note: {note[:200]}")
    figures = {name: value.get("value") if isinstance(value, dict) else value
               for name, value in report.get("figures", {}).items()}
    print("figures: " + " ".join(f"{name}={value}" for name, value in figures.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
