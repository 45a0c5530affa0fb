"""GDS of a routed level, from its DEF and the kit's cell layouts."""

import argparse
import glob
import os
import re

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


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
    cell_layouts += [os.path.abspath(gds) for gds in arguments.gds]
    missing = [path for path in lefs + cell_layouts if not os.path.isfile(path)]
    if missing:
        raise SystemExit(f"stream: missing inputs: {' '.join(missing)}")
    print(f"stream: {len(lefs)} LEF files, {len(cell_layouts)} GDS files, {len(masters)} masters")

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

    # Fill the placeholders from the cell layouts
    for file in cell_layouts:
        layout.read(file)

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

    # Leave the time out of the file, so that the same layout gives the same GDS
    save = db.SaveLayoutOptions()
    save.write_timestamp = False
    layout.write(arguments.output, save)
    print(f"stream: wrote {arguments.output} with {layout.cells()} cells")


if __name__ == "__main__":
    main()
