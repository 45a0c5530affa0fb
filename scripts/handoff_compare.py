#!/usr/bin/env python3
"""Port timing of the block's Liberty against flat timing of the same layout."""

import argparse
import re
import sys

PORT_LINE = re.compile(r"^port (\S+) (input|output) (max|min)\n", re.M)
STEP = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(.*?)\s*$")
TOTAL = re.compile(r"^\s+(-?[\d.]+)\s+(data arrival time|data required time)$")
FIGURES = {
    ("input", "max"): "setup",
    ("input", "min"): "hold",
    ("output", "max"): "clock to output, late",
    ("output", "min"): "clock to output, early",
}


def parse_path(port, text):
    """Return the times of one path of report_checks -format full, or None where it found none."""
    if "No paths found." in text or "Startpoint:" not in text:
        return None
    path = {"edges": []}
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            path["start"] = line.split()[1]
        elif line.startswith("Endpoint:"):
            path["end"] = line.split()[1]
        elif TOTAL.match(line):
            value, name = TOTAL.match(line).groups()
            path.setdefault(name, float(value))
        elif STEP.match(line):
            delay, time, description = STEP.match(line).groups()
            if re.match(r"clock \S+ \((rise|fall) edge\)", description):
                path["edges"].append(float(time))
            elif description == "clock uncertainty":
                path["uncertainty"] = float(delay)
            elif description == "clock reconvergence pessimism":
                path["crpr"] = float(delay)
            elif re.match(r"[\^v] " + re.escape(port) + r" \(in\)$", description):
                path["port"] = float(time)
    for name in ("start", "end", "data arrival time", "data required time", "uncertainty", "crpr"):
        if name not in path:
            raise ValueError(f"no {name} in the path of {port}")
    if len(path["edges"]) != 2:
        raise ValueError(f"{len(path['edges'])} clock edges in the path of {port}")
    return path


def read_paths(path):
    """Return {(port, direction, delay): path} from a report of report_port_paths."""
    with open(path) as report:
        parts = PORT_LINE.split(report.read())
    paths = {}
    for index in range(1, len(parts), 4):
        port, direction, delay, body = parts[index:index + 4]
        paths[(port, direction, delay)] = parse_path(port, body)
    return paths


def figure(path, direction, delay):
    """Setup or hold at the port, or clock to output, in ps, counted from the clock at the block's clock pin."""
    launch, capture = path["edges"]
    if direction == "output":
        return path["data arrival time"] - launch

    # Take the check from the required time, which holds the capture latency and the library's check
    # with the sign that the timer applies, since timers print the margin with different signs
    data_delay = path["data arrival time"] - path["port"]
    check = path["data required time"] - capture - path["uncertainty"] - path["crpr"]
    return data_delay - check if delay == "max" else check - data_delay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("CORNER", "LIBERTY", "FLAT"),
                        help="corner, the block Liberty's port paths and the flat port paths")
    parser.add_argument("--report", required=True)
    parser.add_argument("--run", default="", help="layouts that the views were written from")
    args = parser.parse_args()

    status = 0
    rows = []
    for corner, liberty_file, flat_file in args.pair:
        try:
            liberty, flat = read_paths(liberty_file), read_paths(flat_file)
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL handoff_compare {corner}: cannot read the port paths: {error}")
            status = 1
            continue
        if not liberty or set(liberty) != set(flat):
            print(f"FAIL handoff_compare {corner}: the two sessions reported different ports")
            status = 1
            continue
        for key in liberty:
            port, direction, delay = key
            if liberty[key] is None or flat[key] is None:
                side = "Liberty" if liberty[key] is None else "flat"
                print(f"FAIL handoff_compare {corner} {port} {delay}: no path in the {side} session")
                status = 1
                continue
            model = figure(liberty[key], direction, delay)
            actual = figure(flat[key], direction, delay)
            rows.append((corner.upper(), port, FIGURES[(direction, delay)], model, actual, model - actual,
                         flat[key]["end"] if direction == "input" else flat[key]["start"]))

    # Write the table, with the largest difference of each figure and corner below it
    with open(args.report, "w") as report:
        report.write(f"Block Liberty against flat timing, func mode, {args.run}\n")
        report.write("Setup and hold are the times before and after the edge at the block's clock pin that a port "
                     "needs, and clock to output runs from that edge to the port.\n"
                     "The difference is the Liberty's figure minus the flat one.\n\n")
        report.write(f"{'corner':6} {'port':18} {'figure':24} {'Liberty ps':>10} {'flat ps':>9} "
                     f"{'difference':>10}  flat path end\n")
        for corner, port, name, model, actual, difference, end in rows:
            report.write(f"{corner:6} {port:18} {name:24} {model:10.2f} {actual:9.2f} {difference:10.2f}  {end}\n")
        report.write("\nLargest difference by figure\n")
        for corner in sorted({row[0] for row in rows}):
            for name in FIGURES.values():
                selected = [row for row in rows if row[0] == corner and row[2] == name]
                if selected:
                    worst = max(selected, key=lambda row: abs(row[5]))
                    line = f"{corner} {name}: {worst[5]:+.2f} ps at {worst[1]} ({len(selected)} ports)"
                    report.write(line + "\n")
                    print(f"compare: {line}")
    print(f"{'FAIL' if status else 'PASS'} handoff_compare: {len(rows)} port figures in {args.report}")
    return status


if __name__ == "__main__":
    sys.exit(main())
