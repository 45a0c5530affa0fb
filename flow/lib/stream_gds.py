"""GDS of a routed level, from its DEF and the kit's cell layouts."""

import argparse
import collections
import glob
import os
import re
import struct

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0
BGNLIB_RECORD = 0x01


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="kit folder")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--output", required=True, help="GDS to write")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--gds", action="append", default=[], help="GDS of a hardened block")
    return parser.parse_args()


def masters_of(def_file):
    """Return the names of the masters that the DEF places."""
    masters = set()
    with open(def_file) as source:
        in_components = False
        for line in source:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters.add(match.group(1))
    return masters


def shapes_of(layout, cell):
    """Return the cell's shapes as a count of each shape on each layer and datatype."""
    shapes = {}
    for index in layout.layer_indexes():
        counts = collections.Counter(str(shape.text) if shape.is_text() else str(shape.polygon)
                                     for shape in cell.shapes(index).each())
        if counts:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = counts
    return shapes


def repeated_cells(layout, gds_file):
    """Return the cells of a block's GDS that the layout already holds, and stop where their shapes differ."""
    block = db.Layout()
    block.read(gds_file)
    if block.dbu != layout.dbu:
        raise SystemExit(f"stream: {gds_file} has a database unit of {block.dbu} um, the layout {layout.dbu} um")
    repeated = []
    for cell in block.each_cell():
        own = layout.cell(cell.name)
        if own is None or own.is_ghost_cell() or cell.is_ghost_cell():
            continue
        if cell.child_instances() or own.child_instances() or shapes_of(block, cell) != shapes_of(layout, own):
            raise SystemExit(f"stream: {gds_file} defines {cell.name} otherwise than the kit or the DEF")
        repeated.append(cell.name)
    return repeated


def header_fault(gds_file):
    """Return what is wrong with the library header of a written GDS, or None."""
    with open(gds_file, "rb") as stream:
        start = stream.read(34)
    if len(start) < 34:
        return "is too short for a library header"

    # Skip the six-byte HEADER record and read BGNLIB, whose 24 bytes are two dates
    length, record = struct.unpack(">HB", start[6:9])
    if record != BGNLIB_RECORD or length != 28:
        return "has no library header where one is expected"
    if any(start[10:34]):
        return "carries a date in its library header"
    return None


def main():
    arguments = parse_arguments()
    platform = arguments.platform

    # Collect the technology, cell and macro views
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    masters = masters_of(arguments.def_file)
    macro_lefs = [lef for lef in glob.glob(os.path.join(platform, "lef", "fake*.lef"))
                  if os.path.splitext(os.path.basename(lef))[0] in masters]
    # The DEF reader looks for relative LEF paths in the DEF's folder, so pass every path whole
    lefs += sorted(macro_lefs) + [os.path.abspath(lef) for lef in arguments.lef]
    cell_layouts = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
    block_layouts = [os.path.abspath(gds) for gds in arguments.gds]
    missing = [path for path in lefs + cell_layouts + block_layouts if not os.path.isfile(path)]
    if missing:
        raise SystemExit(f"stream: missing inputs: {' '.join(missing)}")
    print(f"stream: {len(lefs)} LEF files, {len(cell_layouts) + len(block_layouts)} GDS files, {len(masters)} masters")

    # Read the DEF with the platform's layer map, every cell an empty placeholder
    technology = db.Technology.create_technology("stream")
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        raise SystemExit(f"stream: the DEF has no cell {arguments.top}")

    # Fill the placeholders from the kit's cell layouts
    for file in cell_layouts:
        layout.read(file)

    # Merge each hardened block without its copies of the kit's cells and the DEF's vias.
    # A plain read adds a block's cells to those of the same name, so every shape of them would be written twice.
    keep_existing = db.LoadLayoutOptions()
    keep_existing.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for file in block_layouts:
        repeated = repeated_cells(layout, file)
        layout.read(file, keep_existing)
        print(f"stream: {os.path.basename(file)} merged, {len(repeated)} of its cells skipped as equal to those read")

    # Copy the top's pin shapes to the drawn datatype, which the rule deck reads
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        for shape in top.shapes(index).each():
            top.shapes(drawn).insert(shape)
            copied += 1

    # Report the cells that stay empty, which are black boxes
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.cell_index() != top.cell_index() and cell.is_empty())
    print(f"stream: {copied} pin shapes copied to datatype {DRAWN_DATATYPE}")
    print(f"stream: cells without layout: {' '.join(empty) if empty else 'none'}")

    # Keep only the top and what it places
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Write zero dates and the top's own library name, so that the same layout gives the same bytes.
    # The options object takes any attribute name without complaint, so a misspelt option is ignored
    # and the file is dated again: the header is read back to catch that.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    save.gds2_libname = arguments.top
    layout.write(arguments.output, save)

    # Remove a faulty file, so that make does not take it as up to date
    fault = header_fault(arguments.output)
    if fault:
        os.remove(arguments.output)
        raise SystemExit(f"stream: {arguments.output} {fault}, removed")
    written = 1 + sum(1 for index in top.called_cells() if not layout.cell(index).is_ghost_cell())
    print(f"stream: wrote {arguments.output} with {written} cells")


if __name__ == "__main__":
    main()
