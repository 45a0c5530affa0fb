#!/usr/bin/env python3
"""Layout with an M3 sliver, for the bad case of the undrawn-window DRC check."""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--at", nargs=2, type=float, required=True, metavar=("X", "Y"), help="um, where to start looking for room")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
metal3 = layout.layer(30, 0)
existing = db.Region(top.begin_shapes_rec(metal3))

# Find room for a 2 um sliver, 10 nm wide, clear of any M3 by 0.2 um
step = int(0.5 / layout.dbu)
x, y = int(args.at[0] / layout.dbu), int(args.at[1] / layout.dbu)
for attempt in range(400):
    sliver = db.Box(x, y, x + int(2.0 / layout.dbu), y + int(0.010 / layout.dbu))
    if existing.interacting(db.Region(sliver.enlarged(int(0.2 / layout.dbu), int(0.2 / layout.dbu)))).is_empty():
        break
    y += step
else:
    raise SystemExit("drc_sliver: no room for the sliver")
top.shapes(metal3).insert(sliver)
layout.write(args.output)
middle = sliver.to_dtype(layout.dbu).center()
print(f"drc_sliver: wrote {args.output} with a 10 nm M3 sliver at {sliver.to_dtype(layout.dbu)}")
print(f"point {middle.x:.3f},{middle.y:.3f}")
