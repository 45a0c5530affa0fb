#!/usr/bin/env python3
"""Picture of a static drop run: the worst drop of each 2 um square over the die, from the voltage files of both rails."""

import argparse
import csv
import struct
import sys
import zlib


def read_drops(path, rail_volts):
    """Drop in volts at each instance pin of one rail's voltage file."""
    points = []
    with open(path) as source:
        rows = csv.reader(source)
        header = next(rows)
        column = {name: index for index, name in enumerate(header)}
        for row in rows:
            x, y = float(row[column["X location"]]), float(row[column["Y location"]])
            volts = float(row[column["Voltage"]])
            points.append((x, y, abs(rail_volts - volts), row[column["Instance"]]))
    if not points:
        raise ValueError(f"{path} holds no voltage")
    return points


def colour(fraction):
    """Blue through green and yellow to red."""
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 170, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for rgb in pixels[row * width:(row + 1) * width] for v in rgb) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        output.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vdd", required=True, help="VDD voltage file of the run")
    parser.add_argument("--vss", required=True, help="VSS voltage file of the run")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--limit", type=float, required=True, help="drop limit in percent, the top of the scale")
    parser.add_argument("--block-prefix", default="u_slice_", help="instances that are hardened blocks")
    parser.add_argument("--zoom", type=int, default=3, help="pixels a square")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    step = 2.0
    columns, rows = int(args.die[0] / step) + 1, int(args.die[1] / step) + 1
    worst = [0.0] * (columns * rows)
    seen = [False] * (columns * rows)
    try:
        points = read_drops(args.vdd, args.volts) + read_drops(args.vss, 0.0)
    except (OSError, ValueError, KeyError) as error:
        print(f"ir_map: {error}", file=sys.stderr)
        return 1
    # A hardened block reports one point, its worst pin, drawn as a square of 12 um at its middle
    for x, y, drop, instance in points:
        reach = 3 if instance.startswith(args.block_prefix) else 0
        for dx in range(-reach, reach + 1):
            for dy in range(-reach, reach + 1):
                column = min(columns - 1, max(0, int(x / step) + dx))
                row = min(rows - 1, max(0, int(y / step) + dy))
                index = (rows - 1 - row) * columns + column
                worst[index] = max(worst[index], drop)
                seen[index] = True
    scale = args.volts * args.limit / 100.0
    squares = [colour(min(1.0, value / scale)) if filled else (235, 235, 235) for value, filled in zip(worst, seen)]
    zoom = args.zoom
    pixels = [squares[(row // zoom) * columns + column // zoom] for row in range(rows * zoom) for column in range(columns * zoom)]
    write_png(args.output, columns * zoom, rows * zoom, pixels)
    peak = max(point[2] for point in points) / args.volts * 100.0
    print(f"ir_map: {len(points)} pins, worst {peak:.2f}% of {args.volts} V, scale 0 to {args.limit}%, "
          f"{columns} x {rows} squares of {step} um, {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
