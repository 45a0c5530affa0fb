#!/usr/bin/env python3
"""DRC deck on the windows that no sign-off draw reached."""

import argparse
import collections
import concurrent.futures
import glob
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

import drc_windows

# M6 and up, with their vias and the pad layer
UPPER_LAYERS = (60, 65, 70, 75, 80, 85, 90, 95, 96)

# The latch-up rule looks 30 um around each device for a tap, which a clip with a narrow margin leaves out.
# The sign-off command's tap check measures that distance over the whole die, so this check does not judge it.
CONTEXT_RULES = ("ACTIVE.LUP.1",)


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_draw(folder, gds_hash, die, grid):
    """Windows and unjudged rules of one passing sign-off draw on the same GDS."""
    with open(os.path.join(folder, "report.json")) as stream:
        report = json.load(stream)
    drc = report["checks"].get("drc")
    if drc is None or drc["status"] != "pass" or drc["figures"]["drc_violations"]["value"] != 0:
        raise ValueError(f"{folder}: its drc check did not pass")
    if gds_hash not in [value for path, value in report["inputs"].items() if path.endswith(".gds")]:
        raise ValueError(f"{folder}: its draw ran on other GDS bytes")

    # Rules of the markers that the draw left unjudged
    rules = set()
    with open(os.path.join(folder, "drc", "violations.txt")) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 5:
                raise ValueError(f"{folder}: unparsed marker line {line.strip()!r}")
            rules.add(fields[0])

    # Windows of its clips, or of the list that scripts/drc_windows.py kept when the clips were deleted
    windows = set()
    clips = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if clips:
        for clip in clips:
            cell = drc_windows.window_cell(clip, *die, *grid)
            if cell is None:
                raise ValueError(f"{clip}: no short layer to place the window by")
            windows.add(cell)
    else:
        with open(os.path.join(folder, "drc", "windows.txt")) as stream:
            lines = stream.read().splitlines()
        if not lines or lines[0] != f"# die {die[0]} x {die[1]} um in {grid[0]} x {grid[1]} windows":
            raise ValueError(f"{folder}: no clips, and its windows.txt was counted on another grid")
        windows = {tuple(int(value) for value in line.split()) for line in lines[2:]}
    return windows, rules


def rule_name(category, descriptions):
    """Rule of a report category, as the sign-off marker list names it."""
    name = category.strip()
    if not name:
        # The deck outputs M1.S.2 under a blank name and says which rule it is in the description
        name = descriptions.get(category, "").split(" : ")[0].strip()
    if " : " in name:
        # One rule's name and description were joined into its name
        name = name.split(" : ")[0].strip()
        half = len(name) // 2
        if len(name) % 2 == 0 and name[:half] == name[half:]:
            name = name[:half]
    return name


def report_markers(path):
    """Markers of a KLayout report database as (rule, x, y, text), at the middle of each marker."""
    root = ElementTree.parse(path).getroot()
    descriptions = {}
    for category in root.iter("category"):
        if category.find("name") is not None:
            descriptions[category.findtext("name", "")] = category.findtext("description", "") or ""
    items = root.find("items")
    if items is None:
        raise ValueError(f"{path}: no items section")
    markers = []
    for item in items.findall("item"):
        category = item.findtext("category", "")
        if category.startswith("'") and category.endswith("'"):
            category = category[1:-1]
        rule = rule_name(category, descriptions)
        value = (item.findtext("values/value", "") or "").strip()
        numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", value.split(":", 1)[-1])]
        if not rule or len(numbers) < 2 or len(numbers) % 2:
            raise ValueError(f"{path}: unparsed marker {category!r} {value!r}")
        xs, ys = numbers[0::2], numbers[1::2]
        markers.append((rule, (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2, value))
    return markers


def run_deck(deck, clip):
    report = clip[:-4] + ".lyrdb"
    with open(clip[:-4] + ".log", "w") as log:
        result = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={clip}", "-rd", f"report_file={report}"],
                                stdout=log, stderr=subprocess.STDOUT)
    return result.returncode, report


class Clipper:
    """Writes the layout around one window into a GDS of its own."""

    def __init__(self, layout, top, blocks, work, width, height):
        self.layout, self.top, self.blocks, self.work = layout, top, blocks, work
        self.width, self.height = width, height
        self.upper_only = 0

    def clip(self, column, row, margin):
        window = db.DBox(column * self.width, row * self.height, (column + 1) * self.width, (row + 1) * self.height)
        box = window.enlarged(margin, margin)
        inside_block = any(block.contains(box.p1) and block.contains(box.p2) for block in self.blocks)
        clip_index = self.layout.clip(self.top.cell_index(), box)
        clip_layout = db.Layout()
        clip_layout.dbu = self.layout.dbu
        clip_top = clip_layout.create_cell(f"window_{column}_{row}")
        clip_top.copy_tree(self.layout.cell(clip_index))
        self.layout.prune_cell(clip_index, -1)

        # Flatten, since the deck reports a marker inside a child cell in that cell's coordinates
        clip_layout.flatten(clip_top.cell_index(), -1, True)
        if inside_block:
            # Keep what the top adds over a block, M6 and up, since the block's own level checks the rest
            self.upper_only += 1
            for index in clip_layout.layer_indexes():
                if clip_layout.get_info(index).layer not in UPPER_LAYERS:
                    clip_layout.clear_layer(index)
        path = os.path.abspath(os.path.join(self.work, f"window_{column}_{row}_{margin:g}um.gds"))
        clip_layout.write(path)
        return path, window


def run_windows(clipper, windows, margin, deck, jobs, allowed):
    """Deck on each window's clip; markers inside the window proper, by rule, and those of judged rules."""
    counts = collections.Counter()
    findings = []
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {}
        for column, row in windows:
            path, window = clipper.clip(column, row, margin)
            futures[pool.submit(run_deck, deck, path)] = ((column, row), window)
        for done, future in enumerate(concurrent.futures.as_completed(futures), 1):
            key, window = futures[future]
            returncode, report = future.result()
            try:
                if returncode != 0:
                    raise ValueError(f"deck exit {returncode}")
                markers = report_markers(report)
            except (OSError, ElementTree.ParseError, ValueError) as error:
                failed += 1
                print(f"FAIL drc_undrawn: window {key[0]},{key[1]}: {error}", flush=True)
                continue
            for rule, x, y, text in markers:
                if not window.contains(db.DPoint(x, y)):
                    continue
                counts[rule] += 1
                if rule not in allowed and rule not in CONTEXT_RULES:
                    findings.append((rule, key, text))
            if done % 25 == 0 or done == len(futures):
                print(f"drc_undrawn: {done} of {len(futures)} windows run, {len(findings)} markers of judged rules so far",
                      flush=True)
    return counts, findings, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's DEF, for its die area")
    parser.add_argument("--drawn", nargs="+", required=True, help="folders of passing whole or --only drc sign-off runs")
    parser.add_argument("--drawn-gds", help="the GDS that the draws ran on, where it is not --gds (the bad case)")
    parser.add_argument("--deck", required=True, help="the kit's KLayout deck, run as it is")
    parser.add_argument("--work", required=True, help="folder for the clips and their reports")
    parser.add_argument("--block", help="hardened block cell: windows inside it keep only M6 and up")
    parser.add_argument("--points", nargs="+", help="check only the windows that hold these points (X,Y in um), for the bad case")
    parser.add_argument("--margin", type=float, default=1.0, help="um of layout around each window, whose markers are not counted")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    # Cut the die into the sign-off command's windows of 10 um or a little less
    with open(args.def_file) as stream:
        text = stream.read(1 << 20)
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    corners = [float(value) / units for value in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    if corners[0] != 0 or corners[1] != 0:
        print(f"FAIL drc_undrawn: the die of {args.def_file} does not start at the origin")
        return 1
    args.die = (round(corners[2], 3), round(corners[3], 3))
    args.grid = (math.ceil(args.die[0] / 10.0), math.ceil(args.die[1] / 10.0))
    columns, rows = args.grid
    width, height = args.die[0] / columns, args.die[1] / rows
    print(f"drc_undrawn: die {args.die[0]} x {args.die[1]} um in {columns} x {rows} windows", flush=True)

    # Collect the windows that the draws reached and the rules that they left unjudged
    drawn_hash = file_hash(args.drawn_gds or args.gds)
    drawn, allowed = set(), set()
    for folder in args.drawn:
        try:
            windows, rules = read_draw(folder, drawn_hash, args.die, args.grid)
        except (OSError, KeyError, ValueError) as error:
            print(f"FAIL drc_undrawn: {error}")
            return 1
        drawn |= windows
        allowed |= rules
    undrawn = [(column, row) for column in range(columns) for row in range(rows) if (column, row) not in drawn]
    if args.points:
        undrawn = sorted({(int(float(point.split(",")[0]) // width), int(float(point.split(",")[1]) // height))
                          for point in args.points})
    print(f"drc_undrawn: {len(args.drawn)} passing draws on {drawn_hash[:8]}... reached {len(drawn)} of "
          f"{columns * rows} windows and left {len(allowed)} rules unjudged: {' '.join(sorted(allowed))}", flush=True)

    # Find the hardened blocks, whose own layers their own level checks
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    blocks = []
    if args.block:
        blocks = [instance.dbbox() for instance in top.each_inst() if instance.cell.name == args.block]
        if not blocks:
            print(f"FAIL drc_undrawn: no instance of {args.block} in {args.gds}")
            return 1

    # Run the deck on each window that no draw reached
    os.makedirs(args.work, exist_ok=True)
    for stale in glob.glob(os.path.join(args.work, "window_*")):
        os.remove(stale)
    clipper = Clipper(layout, top, blocks, args.work, width, height)
    counts, findings, failed = run_windows(clipper, undrawn, args.margin, args.deck, args.jobs, allowed)
    print(f"drc_undrawn: {len(undrawn)} windows run with a {args.margin} um margin", flush=True)
    if args.block:
        print(f"drc_undrawn: {clipper.upper_only} of them lie inside a {args.block}, so M6 and up were run there", flush=True)

    # Judge: a marker of a rule that no passing draw left unjudged is a finding
    for rule in sorted(counts):
        if rule in allowed:
            state = "left unjudged by the draws too"
        elif rule in CONTEXT_RULES:
            state = "not judged here: its 30 um reach exceeds the clip, and the sign-off tap check covers it"
        else:
            state = "NOT left unjudged by any draw"
        print(f"  {rule:<16} {counts[rule]:>8} markers, {state}")
    for rule, (column, row), text in findings[:20]:
        print(f"  finding: {rule} in window {column},{row} at {text[:120]}")
    covered = len(drawn | set(undrawn))
    print(f"drc_undrawn: draws and this run together cover {covered} of {columns * rows} windows")
    if failed or findings:
        print(f"FAIL drc_undrawn: {len(findings)} markers of rules that no draw left unjudged, {failed} windows not run")
        return 1
    print(f"PASS drc_undrawn: {len(undrawn)} windows run, {sum(counts.values())} markers inside them, "
          f"none in a rule that the draws judge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
