#!/usr/bin/env python3
"""Pin plan tables from the routed layouts."""

import argparse
import collections
import datetime
import glob
import hashlib
import json
import os
import re
import sys
import textwrap

MARKER = ".. The sections below are written by scripts/pin_plan.py. Edit the text above this line only."
TWO_LANE_MARKER = ".. The sections below are written by scripts/pin_plan.py --configuration two-lane."

# Each configuration's make target, heading, section underlines, and the group that may stand inside another.
# The two-lane slice moves status and drain control up into the row output, to its tile SRAMs' gap.
CONFIGURATIONS = {
    "release": {"target": "pin-plan", "title": None, "underlines": "=-", "split": {}},
    "two-lane": {"target": "pin-plan-two-lane", "title": "Two-lane derivative", "underlines": "-~",
                 "split": {"row output": "status and drain"}},
}

INTERFACES = {
    "code": "code", "book": "codebook", "reg": "register", "weight": "weight",
    "scan": "scan", "test": "scan", "clk": "clock", "rst": "reset",
}

# Slice pin groups by name prefix, in the words of the specification
SLICE_GROUPS = {
    "rst": "scan and reset", "scan": "scan and reset", "test": "scan and reset",
    "book": "codebook writes", "code": "codes", "clk": "clock",
    "tile": "status and drain", "stat": "status and drain", "drain": "status and drain",
    "row": "row output",
}

# DEF orientation names and the names used in the documents
ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}

Pin = collections.namedtuple("Pin", "name direction layer box")


class PlanError(Exception):
    pass


# Read the statements of one DEF section, one token list each
def section_statements(lines, name):
    statement = []
    for line in lines:
        words = line.split()
        if words[:2] == ["END", name]:
            return
        statement.extend(words)
        if words and words[-1] == ";":
            yield statement
            statement = []
    raise PlanError(f"DEF section {name} has no end")


# Turn a box given about a placed point into absolute coordinates
def place_box(box, point, orient):
    (x1, y1), (x2, y2) = box
    x, y = point
    corners = {
        "N": [(x1, y1), (x2, y2)], "S": [(-x1, -y1), (-x2, -y2)],
        "FN": [(-x1, y1), (-x2, y2)], "FS": [(x1, -y1), (x2, -y2)],
        "W": [(-y1, x1), (-y2, x2)], "E": [(y1, -x1), (y2, -x2)],
        "FW": [(y1, x1), (y2, x2)], "FE": [(-y1, -x1), (-y2, -x2)],
    }[orient]
    xs = [x + cx for cx, _ in corners]
    ys = [y + cy for _, cy in corners]
    return (min(xs), min(ys), max(xs), max(ys))


# Place a box of a master of size width x height, whose placed outline starts at origin
def place_in_block(box, origin, orient, width, height):
    x1, y1, x2, y2 = box
    mapped = {
        "N": (x1, y1, x2, y2), "S": (width - x2, height - y2, width - x1, height - y1),
        "FN": (width - x2, y1, width - x1, y2), "FS": (x1, height - y2, x2, height - y1),
    }[orient]
    return (origin[0] + mapped[0], origin[1] + mapped[1], origin[0] + mapped[2], origin[1] + mapped[3])


# Read the design name, die, tracks, placed blocks and pins of a DEF
def read_def(path, block_master=None):
    design = {"units": 1000, "die": None, "tracks": {}, "blocks": {}, "pins": {}, "supply_pins": {}}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "DESIGN":
                design["name"] = words[1]
            elif key == "UNITS":
                design["units"] = int(words[3])
            elif key == "DIEAREA":
                numbers = [int(word) for word in words if re.match(r"^-?\d+$", word)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif key == "TRACKS":
                design["tracks"].setdefault((words[-2], words[1]), []).append(
                    (int(words[2]), int(words[4]), int(words[6])))
            elif key == "COMPONENTS":
                for statement in section_statements(lines, "COMPONENTS"):
                    if block_master and len(statement) > 2 and statement[2] == block_master:
                        placed = statement.index("(")
                        design["blocks"][statement[1]] = (
                            (int(statement[placed + 1]), int(statement[placed + 2])), statement[placed + 4])
            elif key == "PINS":
                for statement in section_statements(lines, "PINS"):
                    read_pin(statement, design)
                return design
    raise PlanError(f"{path} has no PINS section")


def read_pin(statement, design):
    name = statement[1]
    fields = {statement[index + 1]: index for index in range(len(statement) - 1) if statement[index] == "+"}
    direction = statement[fields["DIRECTION"] + 2] if "DIRECTION" in fields else "INPUT"
    if "SPECIAL" in fields or "USE" in fields and statement[fields["USE"] + 2] in ("POWER", "GROUND"):
        design["supply_pins"][name] = collections.Counter(
            statement[index + 2] for index in range(len(statement))
            if statement[index] == "+" and statement[index + 1] == "LAYER")
        return
    if "LAYER" not in fields:
        raise PlanError(f"pin {name} has no shape")
    at = fields["LAYER"]
    layer = statement[at + 2]
    box = ((int(statement[at + 4]), int(statement[at + 5])), (int(statement[at + 8]), int(statement[at + 9])))
    placed = next((fields[kind] for kind in ("FIXED", "PLACED", "COVER") if kind in fields), None)
    if placed is None:
        raise PlanError(f"pin {name} is not placed")
    point = (int(statement[placed + 3]), int(statement[placed + 4]))
    design["pins"][name] = Pin(name, direction, layer, place_box(box, point, statement[placed + 6]))


# Read the routing layers of the technology LEF and one block macro of a LEF
def read_lefs(paths, block):
    layers, macro = collections.OrderedDict(), None
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            if re.search(r"TYPE ROUTING", body):
                direction = re.search(r"DIRECTION (\w+)", body).group(1)
                pitch = float(re.search(r"PITCH ([\d.]+)", body).group(1))
                layers[match.group(1)] = (direction, pitch)
        found = re.search(rf"^MACRO {re.escape(block)}\s*\n(.*?)^END {re.escape(block)}", text, re.M | re.S)
        if found:
            macro = read_macro(found.group(1))
    if not layers:
        raise PlanError("no routing layers in the LEFs given")
    if macro is None:
        raise PlanError(f"no LEF given holds the macro {block}")
    return layers, macro


def read_macro(body):
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
    macro = {"size": (float(size.group(1)), float(size.group(2))), "pins": {}, "supply": {}, "obstructions": []}
    for match in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        name, text = match.groups()
        use = re.search(r"USE (\w+)", text)
        layer_boxes = []
        for part in re.finditer(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", text, re.S):
            for rect in re.finditer(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", part.group(2)):
                layer_boxes.append((part.group(1), tuple(float(value) for value in rect.groups())))
        if use and use.group(1) in ("POWER", "GROUND"):
            macro["supply"][name] = layer_boxes
        else:
            direction = re.search(r"DIRECTION (\w+)", text).group(1)
            layer, box = layer_boxes[0]
            macro["pins"][name] = Pin(name, direction, layer, box)
    obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.M | re.S)
    if obstruction:
        macro["obstructions"] = re.findall(r"LAYER (\S+) ;", obstruction.group(1))
    return macro


def split_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def prefix_of(name):
    return re.split(r"[_\[]", name)[0]


# Name the die edge that a pin box touches
def edge_of(box, die):
    x1, y1, x2, y2 = box
    touching = [edge for edge, hit in (("south", y1 <= die[1]), ("north", y2 >= die[3]),
                                       ("west", x1 <= die[0]), ("east", x2 >= die[2])) if hit]
    if len(touching) != 1:
        raise PlanError(f"pin box {box} touches {len(touching)} edges of the die")
    return touching[0]


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


# Position of a pin along its edge: x on the south and north edges, y on the others
def along(pin, edge):
    x, y = centre(pin.box)
    return x if edge in ("south", "north") else y


# Join pins that follow each other along an edge into bus rows
def bus_rows(ordered):
    rows = []
    for position, pin in ordered:
        base, bit = split_bit(pin.name)
        last = rows[-1] if rows else None
        if (last and bit is not None and last["base"] == base and last["bits"][-1] is not None
                and abs(bit - last["bits"][-1]) == 1
                and (len(last["bits"]) == 1 or bit - last["bits"][-1] == last["bits"][-1] - last["bits"][-2])):
            last["bits"].append(bit)
            last["positions"].append(position)
            last["layers"].append(pin.layer)
        else:
            rows.append({"base": base, "bits": [bit], "positions": [position], "layers": [pin.layer],
                         "direction": pin.direction})
    return rows


def row_name(row):
    if row["bits"][0] is None:
        return f"``{row['base']}``"
    if len(row["bits"]) == 1:
        return f"``{row['base']}[{row['bits'][0]}]``"
    return f"``{row['base']}[{row['bits'][0]}]`` to ``[{row['bits'][-1]}]``"


def layer_text(layers):
    kinds = list(dict.fromkeys(layers))
    if len(kinds) == 1:
        return kinds[0]
    alternating = all(layers[index] != layers[index + 1] for index in range(len(layers) - 1))
    return " and ".join(sorted(kinds)) + (", alternating" if alternating else "")


def step_text(positions):
    if len(positions) < 2:
        return ""
    steps = [abs(b - a) for a, b in zip(positions, positions[1:])]
    low, high = min(steps), max(steps)
    return f"{low:.3f}" if high - low < 0.0015 else f"{low:.3f} to {high:.3f}"


def heading(title, underline):
    return [title, underline * len(title), ""]


def paragraph(text):
    return textwrap.fill(text, width=100, break_long_words=False, break_on_hyphens=False)


def listing(words):
    words = list(words)
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]


# Write a reStructuredText simple table
def table(header, rows):
    columns = list(zip(header, *rows)) if rows else [[cell] for cell in header]
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


# Name a layout file by its time and hash, and by the sign-off run that read the same file
def describe_input(path, signoff_dir):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for chunk in iter(lambda: data.read(1 << 24), b""):
            digest.update(chunk)
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    text = f"``{path}`` of {stamp:%Y-%m-%d %H:%M} UTC (sha256 {digest.hexdigest()[:12]})"
    runs = []
    for report in glob.glob(os.path.join(signoff_dir, "*", "report.json")) if signoff_dir else []:
        try:
            inputs = json.load(open(report)).get("inputs", {})
        except (OSError, ValueError):
            continue
        if inputs.get(path) == digest.hexdigest():
            runs.append((os.path.getmtime(report), os.path.dirname(report)))
    if runs:
        text += f", which sign-off last read in ``{max(runs)[1]}``"
    return text


def top_section(top, units, layers, underlines):
    die = top["die"]
    by_edge = collections.defaultdict(list)
    for pin in top["pins"].values():
        edge = edge_of(pin.box, die)
        by_edge[edge].append((along(pin, edge) / units, pin))
    west_blocks = [place for place in top["block_boxes"].values() if centre(place)[0] < (die[0] + die[2]) / 2]
    east_blocks = [place for place in top["block_boxes"].values() if centre(place)[0] >= (die[0] + die[2]) / 2]
    if not west_blocks or not east_blocks:
        raise PlanError("the top has no hardened blocks on both sides of a spine")
    spine = (max(box[2] for box in west_blocks) / units, min(box[0] for box in east_blocks) / units)
    spine_centre = sum(spine) / 2
    edges = [edge for edge in ("south", "north", "west", "east") if edge in by_edge]

    out = heading("Top ports", underlines[0])
    out.append(f"The die is {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um. The spine runs from "
               f"x = {spine[0]:.3f} to {spine[1]:.3f} um between the slices, so its centre line is at "
               f"x = {spine_centre:.3f} um. The table counts the signal ports on each edge.")
    out.append("")
    rows = []
    for edge in ("south", "north", "west", "east"):
        pins = by_edge.get(edge, [])
        if not pins:
            rows.append([edge, "0", "", "", "", ""])
            continue
        positions = [position for position, _ in pins]
        low, high = min(positions), max(positions)
        in_order = [pin.layer for _, pin in sorted(pins, key=lambda item: item[0])]
        rows.append([edge, str(len(pins)), f"{low:.3f}", f"{high:.3f}", f"{high - low:.3f}", layer_text(in_order)])
    out += [table(["Edge", "Ports", "From um", "To um", "Width um", "Layers"], rows), ""]

    out += heading("Windows", underlines[1])
    out.append("The table gives the span of each interface's pins along its edge. Positions are the centres of the "
               "pins, along the edge (x on the south and north edges).")
    out.append("")
    rows = []
    for edge in edges:
        groups = collections.OrderedDict()
        for position, pin in sorted(by_edge[edge], key=lambda item: item[0]):
            interface = INTERFACES.get(prefix_of(pin.name), prefix_of(pin.name))
            groups.setdefault(interface, []).append(position)
        for interface, positions in groups.items():
            rows.append([interface, edge, str(len(positions)), f"{min(positions):.3f}", f"{max(positions):.3f}",
                         f"{(min(positions) + max(positions)) / 2 - spine_centre:+.3f}"])
    out += [table(["Interface", "Edge", "Ports", "From um", "To um", "Centre from spine um"], rows), ""]

    out += heading("Port rows", underlines[1])
    out.append("The rows follow each edge from west to east. A bus row gives the position of its first and last bit "
               "and the step between neighbouring bits. Where two layers alternate, the pins of one layer stand two "
               "steps apart.")
    out.append("")
    rows = []
    for edge in edges:
        ordered = sorted(by_edge[edge], key=lambda item: item[0])
        for row in bus_rows(ordered):
            interface = INTERFACES.get(prefix_of(row["base"]), prefix_of(row["base"]))
            single = len(row["bits"]) == 1
            rows.append([row_name(row), interface, row["direction"].lower(), edge, layer_text(row["layers"]),
                         str(len(row["bits"])), f"{row['positions'][0]:.3f}", "" if single else f"{row['positions'][-1]:.3f}",
                         step_text(row["positions"])])
    out += [table(["Ports", "Interface", "Dir", "Edge", "Layer", "Bits", "First um", "Last um", "Step um"], rows), ""]

    pitches = ", ".join(f"{name} {layers[name][1]:.3f} um" for name in sorted({pin.layer for pin in top["pins"].values()})
                        if name in layers)
    out.append(f"The pin layers are vertical, with track pitches of {pitches}.")
    for name, counts in sorted(top["supply_pins"].items()):
        shapes = listing(f"{layer} ({count})" for layer, count in counts.most_common())
        out.append(f"The supply port ``{name}`` has pin shapes on {shapes}.")
    out.append("")
    return out, spine_centre


def slice_section(slice_design, macro, units, layers, underlines, split):
    die = slice_design["die"]
    pins = list(slice_design["pins"].values())
    edges = {edge_of(pin.box, die) for pin in pins}
    if len(edges) != 1:
        raise PlanError(f"the slice has pins on {len(edges)} edges: {', '.join(sorted(edges))}")
    edge = edges.pop()
    ordered = sorted(((along(pin, edge) / units, pin) for pin in pins), key=lambda item: item[0])

    # Check the abstract against the routed slice
    for pin in pins:
        lef_pin = macro["pins"].get(pin.name)
        if lef_pin is None:
            raise PlanError(f"slice pin {pin.name} is missing from the abstract")
        box = tuple(round(value * units) for value in lef_pin.box)
        if box != pin.box or lef_pin.layer != pin.layer:
            raise PlanError(f"slice pin {pin.name} differs between the abstract ({lef_pin.layer} {box}) "
                            f"and the routed slice ({pin.layer} {pin.box})")
    if len(macro["pins"]) != len(pins):
        raise PlanError(f"the abstract has {len(macro['pins'])} signal pins and the routed slice {len(pins)}")

    # Find the groups in order along the edge
    groups = []
    for position, pin in ordered:
        group = SLICE_GROUPS.get(prefix_of(pin.name))
        if group is None:
            raise PlanError(f"slice pin {pin.name} belongs to no pin group")
        if not groups or groups[-1]["name"] != group:
            earlier = [entry["name"] for entry in groups]
            if group in earlier and not (split.get(group) == earlier[-1] and earlier[-2:-1] == [group]
                                         and earlier.count(group) == 1):
                raise PlanError(f"the slice pin group '{group}' is split along the edge at {pin.name}")
            groups.append({"name": group, "positions": [], "layers": set()})
        groups[-1]["positions"].append(position)
        groups[-1]["layers"].add(pin.layer)

    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    out = heading("Slice pins", underlines[0])
    out.append(f"The slice outline is {width:.3f} x {height:.3f} um. All {len(pins)} signal pins are on its "
               f"{edge} edge in R0. The groups follow each other from south to north.")
    for outer, inner in split.items():
        parts = [len(group["positions"]) for group in groups if group["name"] == outer]
        if len(parts) == 2:
            out[-1] += (f" The {inner} group stands inside the {outer} group, with {parts[0]} of its "
                        f"{sum(parts)} pins below and {parts[1]} above.")
    out.append("")
    rows = []
    for index, group in enumerate(groups, 1):
        positions = group["positions"]
        rows.append([str(index), group["name"], str(len(positions)), layer_text(sorted(group["layers"])),
                     f"{positions[0]:.3f}", f"{positions[-1]:.3f}", step_text(positions)])
    out += [table(["Order", "Group", "Pins", "Layer", "From y um", "To y um", "Step um"], rows), ""]

    out.append("The rows of each group, from south to north:")
    out.append("")
    rows = []
    for row in bus_rows(ordered):
        single = len(row["bits"]) == 1
        rows.append([row_name(row), SLICE_GROUPS[prefix_of(row["base"])], row["direction"].lower(), layer_text(row["layers"]),
                     str(len(row["bits"])), f"{row['positions'][0]:.3f}", "" if single else f"{row['positions'][-1]:.3f}",
                     step_text(row["positions"])])
    out += [table(["Pins", "Group", "Dir", "Layer", "Bits", "First y um", "Last y um", "Step um"], rows), ""]

    supply = []
    for name, boxes in sorted(macro["supply"].items()):
        pin_layers = sorted({layer for layer, _ in boxes})
        supply.append(f"{len(boxes)} pin shapes of ``{name}`` on {listing(pin_layers)}")
    obstructions = [layer for layer in macro["obstructions"] if layer in layers]
    out.append(f"The abstract has {' and '.join(supply)}, and it obstructs "
               f"{listing(obstructions) if obstructions else 'no routing layer'} over the whole outline. "
               f"Every signal pin of the abstract matches the routed slice in layer and shape.")
    out.append("")
    return out, [pin.name for _, pin in ordered], groups


def orientation_section(top, macro, slice_order, units, spine_centre, layers, underlines):
    width, height = (round(value * units) for value in macro["size"])
    out = heading("Both orientations", underlines[0])
    out.append("Each slice instance is placed with its pins on the edge that faces the spine. The mirror about the "
               "vertical axis (MY) moves the pins from the east edge to the west edge and keeps their heights, so "
               "the order from south to north is the same in every instance.")
    out.append("")
    rows = []
    failures = []
    for name, (point, orient) in sorted(top["blocks"].items()):
        if orient not in ("N", "S", "FN", "FS"):
            raise PlanError(f"{name} is rotated ({orient}), which the plan has no place for")
        bbox = place_box(((0, 0), (width, height)), point, "N")
        placed = {}
        for pin_name, pin in macro["pins"].items():
            box = tuple(round(value * units) for value in pin.box)
            placed[pin_name] = place_in_block(box, point, orient, width, height)
        facing = "east" if (bbox[0] + bbox[2]) / 2 / units < spine_centre else "west"
        edge_x = bbox[2] if facing == "east" else bbox[0]
        off_edge = [pin_name for pin_name, box in placed.items()
                    if (box[2] if facing == "east" else box[0]) != edge_x]
        order = [pin_name for pin_name, _ in sorted(placed.items(), key=lambda item: centre(item[1])[1])]
        same = order == slice_order
        if off_edge:
            failures.append(f"{name}: {len(off_edge)} pins are not on the {facing} edge, which faces the spine, "
                            f"such as {off_edge[0]}")
        if not same:
            first = next(index for index, (a, b) in enumerate(zip(order, slice_order)) if a != b)
            failures.append(f"{name}: the pin order from south to north differs from the slice's at position "
                            f"{first + 1} ({order[first]} where the slice has {slice_order[first]})")
        on_track = count_on_tracks(placed, macro, top["tracks"], layers)
        low = min(centre(box)[1] for box in placed.values()) / units
        high = max(centre(box)[1] for box in placed.values()) / units
        rows.append([f"``{name}``", ORIENT_NAMES.get(orient, orient), f"{point[0] / units:.3f}, {point[1] / units:.3f}",
                     facing, f"{edge_x / units:.3f}", f"{low:.3f} to {high:.3f}",
                     f"``{order[0]}``", f"``{order[-1]}``", "same" if same else "differs", on_track])
    if failures:
        raise PlanError("; ".join(failures))
    out += [table(["Instance", "Orientation", "Origin um", "Spine edge", "Edge x um", "Pins y um", "Southmost",
                   "Northmost", "Order", "On the top's tracks"], rows), ""]
    out.append(f"In every instance the {len(slice_order)} pins stand on the spine edge in the slice's own order from "
               "south to north.")
    out.append("")
    return out


# Count the pins whose centre line lies on a routing track of the top on the pin's layer
def count_on_tracks(placed, macro, tracks, layers):
    hits, total = 0, 0
    for pin_name, box in placed.items():
        layer = macro["pins"][pin_name].layer
        direction = layers.get(layer, ("HORIZONTAL",))[0]
        axis = "Y" if direction == "HORIZONTAL" else "X"
        value = centre(box)[1] if axis == "Y" else centre(box)[0]
        total += 1
        for start, count, step in tracks.get((layer, axis), []):
            if start <= value <= start + (count - 1) * step and (value - start) % step == 0:
                hits += 1
                break
    return f"{hits} of {total}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF, then the block's abstract")
    parser.add_argument("--output", required=True)
    parser.add_argument("--template", help="file whose text above the marker opens the output (default: the output)")
    parser.add_argument("--run", default="", help="name of the run, as the run table gives it")
    parser.add_argument("--signoff-dir", default="build/signoff")
    parser.add_argument("--configuration", choices=list(CONFIGURATIONS), default="release",
                        help="the block configuration whose sections are written")
    args = parser.parse_args()
    configuration = CONFIGURATIONS[args.configuration]
    underlines = configuration["underlines"]

    try:
        print(f"pin_plan: reading {args.slice_def}")
        slice_design = read_def(args.slice_def)
        block = slice_design.get("name")
        layers, macro = read_lefs(args.lef, block)
        print(f"pin_plan: reading {args.top_def} for the instances of {block}")
        top = read_def(args.top_def, block)
        if not top["blocks"]:
            raise PlanError(f"{args.top_def} places no instance of {block}")
        units = top["units"]
        if slice_design["units"] != units:
            raise PlanError("the two DEFs use different units")
        width, height = (round(value * units) for value in macro["size"])
        top["block_boxes"] = {name: place_box(((0, 0), (width, height)), point, "N")
                              for name, (point, _) in top["blocks"].items()}
        print(f"pin_plan: {len(top['pins'])} top ports, {len(top['blocks'])} instances of {block}, "
              f"{len(slice_design['pins'])} slice pins")

        top_lines, spine_centre = top_section(top, units, layers, underlines)
        slice_lines, slice_order, groups = slice_section(slice_design, macro, units, layers, underlines,
                                                         configuration["split"])
        print(f"pin_plan: slice groups south to north: {', '.join(group['name'] for group in groups)}")
        orientation_lines = orientation_section(top, macro, slice_order, units, spine_centre, layers, underlines)
    except (PlanError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL pin_plan: {error}")
        return 1

    # Keep the written opening of the document
    template = args.template or args.output
    try:
        text = open(template).read()
    except OSError:
        print(f"FAIL pin_plan: {template} does not exist, and it holds the opening of the document")
        return 1
    if MARKER not in text:
        print(f"FAIL pin_plan: {template} has no line '{MARKER}'")
        return 1
    opening = text.split(MARKER)[0]

    # Keep the two-lane sections when writing the release's, and the release's when writing the two-lane ones
    if args.configuration == "release":
        closing = "\n" + TWO_LANE_MARKER + text.split(TWO_LANE_MARKER)[1] if TWO_LANE_MARKER in text else ""
    else:
        opening = (text.split(TWO_LANE_MARKER)[0] if TWO_LANE_MARKER in text else text + "\n") + TWO_LANE_MARKER
        closing = ""

    source = [f"These tables were written by ``scripts/pin_plan.py`` (``make {configuration['target']}``)"
              + (f" from {args.run}" if args.run else "") + ". It read:", ""]
    source.append(f"* the top, {describe_input(args.top_def, args.signoff_dir)},")
    source.append(f"* the slice, {describe_input(args.slice_def, args.signoff_dir)},")
    source.append("* the LEFs " + ", ".join(f"``{path}``" for path in args.lef) + ".")
    source.append("")
    lines = []
    for line in source + top_lines + slice_lines + orientation_lines:
        if line.startswith("* ") and len(line) > 100:
            lines.append(textwrap.fill(line, width=100, subsequent_indent="  ", break_long_words=False,
                                       break_on_hyphens=False))
        elif line and line[0].isalpha() and "\n" not in line and len(line) > 100:
            lines.append(paragraph(line))
        else:
            lines.append(line)
    if configuration["title"]:
        lines = heading(configuration["title"], "=") + lines
    body = "\n".join(lines)
    with open(args.output, "w") as output:
        output.write(opening + ("" if configuration["title"] else MARKER) + "\n\n" + body + closing)
    print(f"PASS pin_plan: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
