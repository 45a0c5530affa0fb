#!/usr/bin/env python3
"""Bad GDS cases for the cell check."""

import argparse
import glob
import os
import sys

import klayout.db as db

BGNSTR_RECORD = 0x05
STRNAME_RECORD = 0x06
ENDSTR_RECORD = 0x07
KIT_CELL_MARK = "_ASAP7_"


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="good GDS")
    parser.add_argument("--output", required=True, help="bad GDS to write")
    case = parser.add_mutually_exclusive_group(required=True)
    case.add_argument("--kit-again", metavar="PLATFORM", help="read the kit's cell layouts into the GDS once more")
    case.add_argument("--twice", action="store_true", help="write the first standard cell twice")
    case.add_argument("--drop", action="store_true", help="leave the first standard cell out")
    return parser.parse_args()


def first_cell(data):
    """Return the name, start and end of the first standard cell's structure in the file."""
    position = 0
    start = name = None
    while position + 4 <= len(data):
        length = (data[position] << 8) | data[position + 1]
        record = data[position + 2]
        if length < 4:
            break
        if record == BGNSTR_RECORD:
            start = position
        elif record == STRNAME_RECORD:
            name = data[position + 4:position + length].rstrip(b"\0").decode("ascii")
        elif record == ENDSTR_RECORD and start is not None and KIT_CELL_MARK in name:
            return name, start, position + length
        position += length
    raise SystemExit("gds_cells_bad: no standard cell found")


def main():
    arguments = parse_arguments()

    # Read the kit's cells on top of their copies, as a merge that adds to existing cells does
    if arguments.kit_again:
        layout = db.Layout()
        layout.read(arguments.gds)
        top = layout.top_cell()
        kit_files = sorted(glob.glob(os.path.join(arguments.kit_again, "gds", "asap7sc7p5t_28_*_220121a.gds")))
        if not kit_files:
            raise SystemExit("gds_cells_bad: no kit cell layouts found")
        for file in kit_files:
            layout.read(file)
        for cell in list(layout.top_cells()):
            if cell.cell_index() != top.cell_index():
                cell.prune_cell()
        save = db.SaveLayoutOptions()
        save.gds2_write_timestamps = False
        layout.write(arguments.output, save)
        print(f"bad case: {arguments.output}, {top.name} with the kit's {len(kit_files)} cell layouts read again")
        return 0

    # Copy the file with one standard cell written twice or left out
    with open(arguments.gds, "rb") as stream:
        data = stream.read()
    name, start, end = first_cell(data)
    if arguments.twice:
        data = data[:end] + data[start:end] + data[end:]
    else:
        data = data[:start] + data[end:]
    with open(arguments.output, "wb") as stream:
        stream.write(data)
    print(f"bad case: {arguments.output}, structure {name} {'written twice' if arguments.twice else 'left out'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
