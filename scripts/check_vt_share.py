#!/usr/bin/env python3
"""SLVT share of the cells over both levels."""

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\(")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")


# Count the instances of one module by master
def count_masters(path, module):
    counts = collections.Counter()
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == module
                continue
            if line.startswith("endmodule"):
                inside = False
                continue
            if not inside:
                continue
            match = CELL.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                counts[match.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--top-module", default="wdec")
    parser.add_argument("--slice", required=True, help="slice netlist")
    parser.add_argument("--slice-module", default="wdec_slice")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share, percent")
    parser.add_argument("--run", default="", help="name of the run, printed with the result")
    args = parser.parse_args()

    # Count each level, and the slice instances in the top
    top = count_masters(args.top, args.top_module)
    one_slice = count_masters(args.slice, args.slice_module)
    copies = top.pop(args.slice_module, 0)
    if not one_slice or not top:
        print(f"FAIL vt_share: no cells read (top {sum(top.values())}, slice {sum(one_slice.values())})")
        return 1
    if copies != 4:
        print(f"FAIL vt_share: the top has {copies} instances of {args.slice_module}, expected 4")
        return 1

    # Sort into Vt groups, physical-only cells aside
    status = 0
    totals = collections.Counter()
    for name, counts, factor in (("top", top, 1), ("slice", one_slice, copies)):
        level = collections.Counter()
        for master, number in counts.items():
            if PHYSICAL.match(master):
                group = "physical"
            elif master.startswith("fakeram"):
                group = "macro"
            else:
                match = VT.search(master)
                if not match:
                    print(f"FAIL vt_share: cell {master} in the {name} has no Vt that this check knows")
                    status = 1
                    continue
                group = match.group(1)
            level[group] += number
        cells = level["R"] + level["L"] + level["SL"]
        print(f"vt_share: {name} x{factor}: {cells} cells, RVT {level['R']}, LVT {level['L']}, SLVT {level['SL']} "
              f"({100.0 * level['SL'] / max(cells, 1):.1f}%), macros {level['macro']}, physical-only {level['physical']}")
        for group, number in level.items():
            totals[group] += number * factor

    # Judge the share over standard cells, fillers, decaps and taps aside
    cells = totals["R"] + totals["L"] + totals["SL"]
    share = 100.0 * totals["SL"] / cells
    with_physical = 100.0 * totals["SL"] / (cells + totals["physical"])
    verdict = "PASS" if share <= args.limit and status == 0 else "FAIL"
    print(f"{verdict} vt_share: SLVT {totals['SL']} of {cells} cells over the top and {copies} slices, "
          f"{share:.2f}% against {args.limit:.0f}% (with fillers, decaps and taps counted: {with_physical:.2f}%){args.run}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
