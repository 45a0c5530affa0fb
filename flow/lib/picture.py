"""Layout picture from a level's GDS."""

import argparse
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

CELL_COLOUR = 0x6f8fae
MACRO_COLOUR = 0xe3a857
MACRO_FRAME = 0x8a5a16
WIRE_COLOURS = {"M2": 0x4f7fd0, "M3": 0x3a9a5b, "M4": 0x8a5fc2, "M5": 0xc8505a, "M6": 0x2aa0a8, "M7": 0xd08a2a}
STRAP_COLOUR = 0xd8d8d8


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--platform", required=True, help="kit folder, for the layer map and the cell and macro LEFs")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--wires", default="M2 M3 M4 M5 M6 M7", help="signal layers to draw")
    parser.add_argument("--wire-pattern", type=int, default=3, help="dither pattern of the wires")
    parser.add_argument("--oversampling", type=int, default=3, help="render this many times finer, then scale down")
    parser.add_argument("--own-wires", action="store_true", help="draw only the wires of the top cell")
    parser.add_argument("--strap-width", type=float, default=0.1,
                        help="wires at least this wide (um) count as supply straps")
    parser.add_argument("--straps", choices=("hide", "dim"), default="hide")
    parser.add_argument("--labels", action="store_true", help="name the hardened blocks")
    return parser.parse_args()


# Read the layer numbers by name from the kit's technology file
def layer_map(platform):
    text = open(os.path.join(platform, "KLayout", "asap7.lyt")).read()
    layers = {}
    for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        layers[name] = (int(number), int(datatype))
    if "M1" not in layers or "BOUNDARY" not in layers:
        raise SystemExit("picture: the technology file has no layer map with M1 and BOUNDARY")
    return layers


# Sort the kit's macros into physical-only cells and macros with their sizes
def read_macros(platform):
    physical, sizes = set(), {}
    for lef in glob.glob(os.path.join(platform, "lef", "*.lef")):
        text = open(lef).read()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            kind = re.search(r"CLASS ([\w ]+?) ;", body)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if kind and kind.group(1) in ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ENDCAP"):
                physical.add(name)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return physical, sizes


def main():
    arguments = parse_arguments()
    layers = layer_map(arguments.platform)
    physical, sizes = read_macros(arguments.platform)

    print(f"picture: reading {arguments.gds}")
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    index_of = {name: layout.find_layer(*numbers) for name, numbers in layers.items()}
    index_of = {name: index for name, index in index_of.items() if index is not None}

    # Empty the physical-only cells, so that the rows show where logic stands
    emptied = 0
    for cell in layout.each_cell():
        if cell.name in physical:
            cell.clear()
            emptied += 1

    # Give each black-box macro an outline of its LEF size
    macro_layer = layout.layer(1000, 0)
    macros = []
    for cell in layout.each_cell():
        if cell.is_empty() and cell.name in sizes and cell.name not in physical:
            width, height = sizes[cell.name]
            cell.shapes(macro_layer).insert(db.Box(0, 0, round(width / dbu), round(height / dbu)))
            macros.append(cell.name)
    print(f"picture: {emptied} physical-only cells emptied, outlines drawn for {', '.join(sorted(macros)) or 'no macro'}")

    # Set the supply grid of every level apart on a layer of its own
    # A level is a cell that places other cells; its M1 shapes are rails alone, and its M2 rails lie on the M1 rails' lines
    strap_layer = layout.layer(1001, 0)
    strap_limit = round(arguments.strap_width / dbu)
    levels = [cell for cell in layout.each_cell() if cell.child_cells() > 0]
    moved = 0
    for cell in levels:
        rail_lines = set()
        if "M1" in index_of:
            for shape in cell.shapes(index_of["M1"]).each():
                box = shape.bbox()
                if box.width() >= box.height():
                    rail_lines.add(box.center().y)
        for name, index in index_of.items():
            if not re.match(r"^M\d$", name):
                continue
            shapes = cell.shapes(index)
            doomed = []
            for shape in shapes.each():
                box = shape.bbox()
                narrow = min(box.width(), box.height())
                long_way = max(box.width(), box.height())
                is_strap = (name in ("M1", "M8", "M9")
                            or name == "M2" and box.width() > box.height() and box.center().y in rail_lines
                            or narrow >= strap_limit and long_way >= 4 * strap_limit)
                if is_strap:
                    cell.shapes(strap_layer).insert(shape)
                    doomed.append(shape)
            for shape in doomed:
                shapes.erase(shape)
            moved += len(doomed)
    print(f"picture: {moved} supply shapes set apart in {len(levels)} levels")

    # Name the hardened blocks
    label_layer = layout.layer(1002, 0)
    if arguments.labels:
        for instance in top.each_inst():
            child = instance.cell
            if child.child_cells() > 0:
                centre = instance.bbox().center()
                label = db.Text(instance.property(1) or child.name, db.Trans(centre))
                label.halign = db.HAlign.HAlignCenter
                label.valign = db.VAlign.VAlignCenter
                top.shapes(label_layer).insert(label)

    # Draw
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "12")
    index = view.show_layout(layout, False)
    view.clear_layers()

    def add(layer, fill, frame, dither, width=0, transparent=False, top_only=False):
        properties = lay.LayerPropertiesNode()
        if top_only:
            properties.upper_hier_level = 0
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = width
        properties.transparent = transparent
        view.insert_layer(view.end_layers(), properties)

    add(index_of["BOUNDARY"], CELL_COLOUR, CELL_COLOUR, 0)
    if arguments.straps == "dim":
        add(strap_layer, STRAP_COLOUR, STRAP_COLOUR, 0)
    for name in arguments.wires.split():
        if name in index_of:
            add(index_of[name], WIRE_COLOURS.get(name, 0x606060), WIRE_COLOURS.get(name, 0x606060), arguments.wire_pattern,
                top_only=arguments.own_wires)
    add(macro_layer, MACRO_COLOUR, MACRO_FRAME, 0, width=1)
    if "DIEAREA" in index_of:
        add(index_of["DIEAREA"], 0xff202020, 0xff202020, 1, width=1)
    if arguments.labels:
        add(label_layer, 0x000000, 0x000000, 1)

    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = round(arguments.width * box.height() / box.width())
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    view.save_image_with_options(arguments.output, arguments.width, height, 0, arguments.oversampling, 0, box, False)
    print(f"picture: wrote {arguments.output}, {arguments.width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
