#!/usr/bin/env python3
"""Windows of the die that hold standard cells, against the windows that DRC draws reached.

The sign-off command's DRC draws go to windows that hold standard cells. This
counts, on a level's DEF, the 10 um windows (the grid of scripts/drc_windows.py)
that hold at least one standard cell, fill, taps and decap included, and how
many of the windows that the draws reached lie among them. At a top, the
slice instances' cells are read from the slice's DEF and moved into the
top's frame by each instance's place and orientation. Cell origins stand for
the cells, so that a window edge may count a cell to its neighbour.
"""

import argparse
import collections
import os
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def read_def(path):
    """Components (master, x, y, orientation) in um, and the die's width and height."""
    units, die, inside, components = None, None, False, []
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    components.append((match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
    if units is None or die is None or not components:
        raise SystemExit(f"drc_reach: {path} has no units, die area or components")
    scaled = [(master, x / units, y / units, orientation) for master, x, y, orientation in components]
    return scaled, (die[2] / units, die[3] / units)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="the level's final DEF")
    parser.add_argument("--slice-def", help="at a top: the slice's final DEF")
    parser.add_argument("--slice-master", default="wdec_slice", help="the slice instances' master in the top's DEF")
    parser.add_argument("--sram", default="fakeram", help="a string that every SRAM master's name holds")
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    parser.add_argument("drawn", nargs="+", help="drc folders of passing draws, each with the windows.txt of scripts/drc_windows.py")
    args = parser.parse_args()

    components, (width, height) = read_def(args.def_file)
    columns, rows = args.grid
    step_x, step_y = width / columns, height / rows

    # Origins of every standard cell, the slices' moved into the top's frame
    points = []
    slices = [component for component in components if component[0] == args.slice_master]
    if slices and not args.slice_def:
        raise SystemExit("drc_reach: the DEF places slices; give --slice-def")
    slice_cells, (slice_width, slice_height) = read_def(args.slice_def) if slices else ([], (0.0, 0.0))
    for master, x, y, _ in components:
        if master != args.slice_master and args.sram not in master:
            points.append((x, y))
    moves = {
        "N": lambda x, y: (x, y),
        "FN": lambda x, y: (slice_width - x, y),
        "S": lambda x, y: (slice_width - x, slice_height - y),
        "FS": lambda x, y: (x, slice_height - y),
    }
    for _, origin_x, origin_y, orientation in slices:
        if orientation not in moves:
            raise SystemExit(f"drc_reach: slice orientation {orientation} is not handled")
        for master, x, y, _ in slice_cells:
            if args.sram not in master:
                moved_x, moved_y = moves[orientation](x, y)
                points.append((origin_x + moved_x, origin_y + moved_y))

    counts = collections.Counter((min(int(x // step_x), columns - 1), min(int(y // step_y), rows - 1)) for x, y in points)

    # Windows that the draws reached, from the lists that scripts/drc_windows.py wrote
    drawn = set()
    grid_line = f"# die {width} x {height} um in {columns} x {rows} windows"
    for folder in args.drawn:
        listing = os.path.join(folder, "windows.txt")
        if not os.path.exists(listing):
            raise SystemExit(f"drc_reach: no {listing}; run scripts/drc_windows.py on the folder first")
        with open(listing) as saved:
            lines = saved.read().splitlines()
        if not lines or lines[0] != grid_line:
            raise SystemExit(f"drc_reach: {listing} was counted on another die or grid")
        for line in lines[2:]:
            column, row = line.split()
            drawn.add((int(column), int(row)))

    windows = columns * rows
    holding = {window for window in counts}
    print(f"# Written by scripts/drc_reach.py from {args.def_file}" + (f" and {args.slice_def}" if slices else ""))
    print(f"die {width} x {height} um in {columns} x {rows} windows; {len(points)} standard cells (fill, taps and decap included)")
    print(f"windows holding standard cells: {len(holding)} of {windows} ({100 * len(holding) / windows:.1f}%)")
    print(f"windows drawn: {len(drawn)} of {windows} ({100 * len(drawn) / windows:.1f}%), "
          f"{len(drawn & holding)} of them holding standard cells, {len(drawn - holding)} holding none")
    print(f"windows holding standard cells and not drawn: {len(holding - drawn)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
