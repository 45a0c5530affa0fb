#!/usr/bin/env python3
"""Open each hand-off GDS in KLayout and list its top cell and layers."""

import argparse
import sys

import klayout.db as db


def check(path, top_name, child, count, report):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"FAIL gds {path}: KLayout cannot read it: {error}")
        return 1
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        print(f"FAIL gds {path}: top cells {tops}, expected {top_name} alone")
        return 1
    top = layout.cell(top_name)
    box = top.dbbox()
    layers = sorted((info.layer, info.datatype) for info in layout.layer_infos())
    report.write(f"{path}\n  top cell {top_name}, {box.width():.3f} x {box.height():.3f} um, "
                 f"{layout.cells()} cells, database unit {layout.dbu} um\n")
    report.write(f"  {len(layers)} layers: {' '.join(f'{layer}/{datatype}' for layer, datatype in layers)}\n")
    print(f"gds: {path}: top {top_name}, {box.width():.3f} x {box.height():.3f} um, {len(layers)} layers")

    # Count the hardened block's placements and its own shapes, so that an empty or missing merge fails
    if child:
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == child)
        block = layout.cell(child)
        shapes = 0
        if block is not None:
            shapes = sum(1 for index in layout.layer_indexes() if not block.begin_shapes_rec(index).at_end())
        report.write(f"  {child}: {placed} placements, shapes on {shapes} layers\n")
        print(f"gds: {path}: {child} placed {placed} times, with shapes on {shapes} layers")
        if placed != count or shapes == 0:
            print(f"FAIL gds {path}: {child} placed {placed} times (expected {count}), shapes on {shapes} layers")
            return 1
    if not layers or box.empty():
        print(f"FAIL gds {path}: no layers or an empty top cell")
        return 1
    print(f"PASS gds {path}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", nargs=2, action="append", required=True, metavar=("FILE", "TOP"))
    parser.add_argument("--child", nargs=3, metavar=("TOP", "CELL", "COUNT"), action="append", default=[],
                        help="a cell that the named top must place COUNT times")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    children = {top: (cell, int(count)) for top, cell, count in args.child}
    status = 0
    with open(args.report, "w") as report:
        for path, top in args.gds:
            child, count = children.get(top, (None, 0))
            status |= check(path, top, child, count, report)
    return status


if __name__ == "__main__":
    sys.exit(main())
