#!/usr/bin/env python3
"""Standard cells of a GDS against the kit's cell layouts."""

import argparse
import collections
import glob
import hashlib
import os
import sys

import klayout.db as db

STRNAME_RECORD = 0x06
SNAME_RECORD = 0x12
ENDLIB_RECORD = 0x04
# The DEF reader names every via cell that it writes with this prefix
VIA_PREFIX = "VIA_"
LISTED_CELLS = 8


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="GDS to check")
    parser.add_argument("--top", required=True, help="its top cell")
    parser.add_argument("--platform", required=True, help="kit folder")
    parser.add_argument("--block", action="append", default=[], help="hardened block that the GDS must define once")
    parser.add_argument("--black-box", action="append", default=[],
                        help="macro without layout in the kit, which the GDS references and does not define")
    return parser.parse_args()


def read_structures(path):
    """Count the structures that the file defines and the names that it references, record by record."""
    with open(path, "rb") as stream:
        data = stream.read()
    defined = collections.Counter()
    referenced = set()
    position = 0
    size = len(data)
    while position + 4 <= size:
        length = (data[position] << 8) | data[position + 1]
        record = data[position + 2]
        if length < 4 or length % 2 or position + length > size:
            raise ValueError(f"record of length {length} at byte {position}")
        if record == STRNAME_RECORD:
            defined[data[position + 4:position + length].rstrip(b"\0").decode("ascii")] += 1
        elif record == SNAME_RECORD:
            referenced.add(data[position + 4:position + length].rstrip(b"\0").decode("ascii"))
        elif record == ENDLIB_RECORD:
            if any(data[position + length:]):
                raise ValueError(f"data after the end of the library at byte {position + length}")
            return defined, referenced, hashlib.sha256(data).hexdigest()
        position += length
    raise ValueError("no end of library record")


def shape_key(shape):
    if shape.is_text():
        return str(shape.text)
    return str(shape.polygon)


def shapes_of(layout, cell):
    """Return the cell's shapes as a count of each shape on each layer and datatype."""
    shapes = {}
    for index in layout.layer_indexes():
        counts = collections.Counter(shape_key(shape) for shape in cell.shapes(index).each())
        if counts:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = counts
    return shapes


def compare(own, kit):
    """Return the shapes over and under the kit's count, and those over it that the kit also holds."""
    over = under = repeated = 0
    for layer in set(own) | set(kit):
        mine = own.get(layer, collections.Counter())
        theirs = kit.get(layer, collections.Counter())
        for key in set(mine) | set(theirs):
            difference = mine[key] - theirs[key]
            if difference > 0:
                over += difference
                if theirs[key]:
                    repeated += difference
            else:
                under -= difference
    return over, under, repeated


def listed(names):
    shown = " ".join(sorted(names)[:LISTED_CELLS])
    return shown + (f" and {len(names) - LISTED_CELLS} more" if len(names) > LISTED_CELLS else "")


def summary(name, path, faults):
    if faults:
        print(f"FAIL gds_cells {name}: {len(faults)} {'fault' if len(faults) == 1 else 'faults'} in {path}")
        return 1
    print(f"PASS gds_cells {name}: {path}")
    return 0


def main():
    arguments = parse_arguments()
    name = arguments.top
    faults = []

    def fault(group, text):
        print(f"FAIL gds_cells {name} {group}: {text}")
        faults.append(group)

    # Count the structures record by record, since the layout reader stops at a name written twice
    kit_files = sorted(glob.glob(os.path.join(arguments.platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
    if not os.path.isfile(arguments.gds) or not kit_files:
        print(f"FAIL gds_cells {name}: missing {arguments.gds if kit_files else 'the kit cell layouts'}")
        return 1
    print(f"gds_cells: reading the structures of {arguments.gds}")
    try:
        defined, referenced, digest = read_structures(arguments.gds)
    except ValueError as error:
        print(f"FAIL gds_cells {name}: {arguments.gds} is not a readable GDS file: {error}")
        return 1
    print(f"gds_cells: {sum(defined.values())} structures, {len(defined)} names, sha256 {digest[:16]}")

    # Check the structures and references
    twice = [cell for cell, count in defined.items() if count > 1]
    if twice:
        fault("structures", f"{len(twice)} defined more than once: "
              + " ".join(f"{cell} ({defined[cell]} times)" for cell in sorted(twice)[:LISTED_CELLS]))
    boxes = set(arguments.black_box)
    missing = referenced - set(defined) - boxes
    if missing:
        fault("missing", f"{len(missing)} referenced without a structure: {listed(missing)}")
    for box in sorted(boxes):
        if box not in referenced:
            fault("missing", f"black box {box} is not referenced")
        elif box in defined:
            fault("structures", f"black box {box} has a structure, which would hide its layout")
    if boxes:
        print(f"gds_cells: black boxes: {' '.join(sorted(boxes))}")

    # Load the file and the kit
    layout = db.Layout()
    kit = db.Layout()
    try:
        layout.read(arguments.gds)
        for file in kit_files:
            kit.read(file)
    except RuntimeError as error:
        fault("read", f"a layout could not be read: {error}")
        return summary(name, arguments.gds, faults)
    print(f"gds_cells: {kit.cells()} kit cells from {len(kit_files)} files")
    if layout.dbu != kit.dbu:
        fault("read", f"database unit {layout.dbu} um, the kit's {kit.dbu} um")
        return summary(name, arguments.gds, faults)

    # Check the top and the hardened blocks
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        fault("structures", f"top cells {' '.join(tops)}, expected {name} alone")
    for block in arguments.block:
        cell = layout.cell(block)
        if defined[block] != 1 or cell is None or cell.is_empty():
            fault("missing", f"hardened block {block} is not defined once with shapes")

    # Compare each standard cell with the kit's cell of that name
    kit_names = {cell.name for cell in kit.each_cell()}
    others = set(defined) - kit_names - set(arguments.block) - {name}
    vias = {cell for cell in others if cell.startswith(VIA_PREFIX)}
    if others - vias:
        fault("unknown", f"{len(others - vias)} cells that are neither kit cells, vias nor named blocks: "
              + listed(others - vias))
    standard = sorted(set(defined) & kit_names)
    print(f"gds_cells: comparing {len(standard)} standard cells with the kit")
    differing = []
    totals = collections.Counter()
    for cell_name in standard:
        cell = layout.cell(cell_name)
        kit_cell = kit.cell(cell_name)
        over, under, repeated = compare(shapes_of(layout, cell), shapes_of(kit, kit_cell))
        if cell.child_instances() != kit_cell.child_instances():
            over += 1
        totals.update(over=over, under=under, repeated=repeated)
        if over or under:
            differing.append(cell_name)
            if len(differing) <= LISTED_CELLS:
                print(f"gds_cells: {cell_name}: {over} shapes over the kit's ({repeated} repeated), {under} under")
    if differing:
        fault("standard_cells", f"{len(differing)} of {len(standard)} differ from the kit: {totals['over']} shapes "
              f"over the kit's ({totals['repeated']} repeated), {totals['under']} under")

    # Vias have no kit layout, so hold them to one copy of each shape
    repeated_vias = []
    for cell_name in sorted(vias):
        shapes = shapes_of(layout, layout.cell(cell_name))
        if any(count > 1 for counts in shapes.values() for count in counts.values()):
            repeated_vias.append(cell_name)
    if repeated_vias:
        fault("vias", f"{len(repeated_vias)} of {len(vias)} via cells repeat a shape: {listed(repeated_vias)}")

    if not faults:
        print(f"gds_cells: {len(standard)} standard cells equal to the kit's, {len(vias)} via cells "
              "without a repeated shape, every structure defined once")
    return summary(name, arguments.gds, faults)


if __name__ == "__main__":
    sys.exit(main())
