#!/usr/bin/env python3
"""Windows of the die that draws of the sign-off DRC deck ran on."""

import argparse
import glob
import os
import statistics
import sys

import klayout.db as db

BOUNDARY_LAYER = 235


def window_cell(path, die_width, die_height, columns, rows):
    """Grid cell of one window clip, from the middle of its short layers."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs, ys = [], []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == BOUNDARY_LAYER or top.shapes(index).size() == 0:
            continue
        box = top.dbbox_per_layer(index)

        # Skip layers whose straps cross the window, because the clip keeps them whole
        if box.width() > 3 * die_width / columns or box.height() > 3 * die_height / rows:
            continue
        xs.append(box.center().x)
        ys.append(box.center().y)
    if not xs:
        return None
    x, y = statistics.median(xs), statistics.median(ys)
    return int(x // (die_width / columns)), int(y // (die_height / rows))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs, each with its window*.gds clips")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    args = parser.parse_args()

    union = set()
    status = 0
    print(f"# Written by scripts/drc_windows.py; die {args.die[0]} x {args.die[1]} um in {args.grid[0]} x {args.grid[1]} windows")
    grid_line = f"# die {args.die[0]} x {args.die[1]} um in {args.grid[0]} x {args.grid[1]} windows"
    for folder in args.folders:
        clips = glob.glob(os.path.join(folder, "window*.gds"))
        listing = os.path.join(folder, "windows.txt")
        cells = set()
        unplaced = 0

        # Read a draw whose clips were deleted to save disk from the list that an earlier count wrote
        if not clips:
            if not os.path.exists(listing):
                print(f"drc_windows: no window clips and no windows.txt in {folder}", file=sys.stderr)
                status = 1
                continue
            with open(listing) as saved:
                lines = saved.read().splitlines()
            if not lines or lines[0] != grid_line:
                print(f"drc_windows: {listing} was counted on another die or grid", file=sys.stderr)
                status = 1
                continue
            for line in lines[2:]:
                column, row = line.split()
                cells.add((int(column), int(row)))
            clips_counted = lines[1].split()[1]
        else:
            for clip in clips:
                cell = window_cell(clip, *args.die, *args.grid)
                if cell is None:
                    unplaced += 1
                else:
                    cells.add(cell)
            clips_counted = str(len(clips))
            with open(listing, "w") as saved:
                saved.write(grid_line + "\n")
                saved.write(f"# {clips_counted} clips, {unplaced} without a short layer\n")
                saved.writelines(f"{column} {row}\n" for column, row in sorted(cells))
        union |= cells
        print(f"{folder}: {clips_counted} clips, {len(cells)} distinct windows, {unplaced} without a short layer, "
              f"{len(union)} distinct windows so far", flush=True)
        if unplaced:
            status = 1
    print(f"union: {len(union)} of {args.grid[0] * args.grid[1]} windows")
    return status


if __name__ == "__main__":
    sys.exit(main())
