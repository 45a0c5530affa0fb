#!/usr/bin/env python3
"""Netlist copy without physical-only cells."""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^\s*(FILLER|FILLERxp5|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--remove-output", action="append", default=[],
                        help="output port to turn into an internal wire")
    args = parser.parse_args()

    removed = set(args.remove_output)
    dropped = 0
    in_header = False
    with open(args.input) as source, open(args.output, "w") as target:
        for line in source:
            if PHYSICAL.match(line):
                dropped += 1
                continue

            # Take removed ports out of the module header
            if line.startswith("module "):
                in_header = True
                header = []
            if in_header:
                header.append(line)
                if not line.rstrip().endswith(");"):
                    continue
                in_header = False
                line = "".join(header)
                for name in removed:
                    line = re.sub(r"(?<=[(,\s])" + re.escape(name) + r"\s*,\s*", "", line)
                    line = re.sub(r",\s*" + re.escape(name) + r"(?=\s*\))", "", line)

            # Keep removed outputs as wires
            match = re.match(r"^(\s*)output(\s+(\[[^\]]+\]\s*)?)(\w+)\s*;", line)
            if match and match.group(4) in removed:
                line = f"{match.group(1)}wire{match.group(2)}{match.group(4)};\n"
            target.write(line)
    print(f"strip_netlist: {args.output}, {dropped} physical-only cells left out"
          + (f", outputs made wires: {' '.join(sorted(removed))}" if removed else ""))


if __name__ == "__main__":
    main()
