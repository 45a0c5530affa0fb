#!/usr/bin/env python3
"""Short excerpt of the SRAM pin checks, for runs/signoff/."""

import argparse
import pathlib
import re
import sys

VERDICT = re.compile(r"^(PASS|FAIL) sram_pins ")
HEADING = re.compile(r"^== worst (setup|hold) path to a (\S+) pin$")
KEPT = re.compile(r"^(Startpoint|Endpoint|Corner):|data arrival time|library (setup|hold) time|data required time|slack")


def path_lines(report):
    """Yield the heading and the kept lines of each path in one session's report."""
    heading = None
    lines = []
    for line in report.read_text().splitlines():
        match = HEADING.match(line)
        if match:
            if heading:
                yield heading, lines
            heading, lines = line, []
            continue
        if heading is None:
            continue
        if KEPT.search(line) or re.search(r" \(fakeram[^)]*\)$", line):
            lines.append(line.rstrip())
    if heading:
        yield heading, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="flat check folder with sram_*.log and sram_*.txt")
    parser.add_argument("--run", required=True, help="name of the layouts, for the heading")
    args = parser.parse_args()
    folder = pathlib.Path(args.folder)
    logs = sorted(folder.glob("sram_*.log"))
    if not logs:
        print(f"sram_pins_excerpt: no sram_*.log in {folder}", file=sys.stderr)
        return 1

    print(f"# SRAM pin checks of {args.run}")
    print(f"# Written by scripts/sram_pins_excerpt.py from {folder}/sram_*.log and sram_*.txt")
    status = 0
    for log in logs:
        verdicts = [line for line in log.read_text().splitlines() if VERDICT.match(line)]
        if not verdicts:
            print(f"sram_pins_excerpt: {log} holds no verdict", file=sys.stderr)
            status = 1
        for line in verdicts:
            print(line)

    # Print the capture side of the func mode's paths: setup at SS and hold at FF
    for session, kinds in (("func_ss", ("setup",)), ("func_ff", ("hold",))):
        for report in sorted(folder.glob(f"sram_*_{session}.txt")):
            for heading, lines in path_lines(report):
                if HEADING.match(heading).group(1) not in kinds:
                    continue
                print(f"\n{heading} ({report.stem})")
                for line in lines:
                    print(line)
    return status


if __name__ == "__main__":
    sys.exit(main())
