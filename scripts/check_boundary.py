#!/usr/bin/env python3
"""Slice boundary paths against their budgets, from the flat timing report."""

import argparse
import collections
import json
import re
import sys

# Budgets of each slice boundary group in ps, top side and slice side (specification, Budgets, Slice boundary)
REGISTERED = (320.0, 200.0)
BUDGETS = {
    "code_valid": (230.0, 290.0),
    "book_valid": (230.0, 290.0),
    "row_data": (260.0, 260.0),
    "drain_read": (210.0, 310.0),
    "drain_buffer": (210.0, 310.0),
    "drain_row": (210.0, 310.0),
}

# Slice pins that no top logic reads, each with its reason
UNTIMED_BY_DESIGN = {
    "row_valid": "the spine times the drain reads by count and reads row_valid only in its alignment assertion",
}
SLICE = re.compile(r"^(u_slice_[a-z]+)/")


def domain(pin):
    match = SLICE.match(pin)
    return match.group(1) if match else "top"


def parse(path):
    sections, header, pins, leaves = [], {}, {}, {}
    current = None
    with open(path) as report:
        for line in report:
            words = line.split()
            if words[:1] == ["run"]:
                header["run"] = line[4:].strip()
            elif words[:1] == ["mode"]:
                header["mode"], header["corner"] = words[1], words[3]
            elif words[:1] == ["parasitics"]:
                header["unannotated"], header["drivers"] = int(words[1]), int(words[2])
            elif words[:1] == ["slice_pin"]:
                pins[words[1]] = words[2]
            elif words[:1] == ["slice_leaf"]:
                leaves.setdefault(words[1], []).append(words[2])
            elif words[:1] in (["paths"], ["hold"]):
                current = {"kind": words[0], "text": []}
                sections.append(current)
            elif current is not None:
                current["text"].append(line)
    for section in sections:
        text = "".join(section["text"]).strip()
        text = re.sub(r",(\s*[}\]])", r"\1", text)
        section["checks"] = json.loads(text)["checks"] if text else []
    return header, pins, leaves, sections


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--table", required=True, help="per-pin table to write")
    parser.add_argument("--split", action="append", default=[], metavar="GROUP=TOP,SLICE",
                        help="a level's own split of a group in ps, such as a derivative's")
    args = parser.parse_args()
    budgets = dict(BUDGETS)
    for split in args.split:
        group, sides = split.split("=")
        top, slice_side = (float(side) for side in sides.split(","))
        budgets[group] = (top, slice_side)
        print(f"boundary: {group} split {top:.0f} ps top, {slice_side:.0f} ps slice")

    status = 0
    with open(args.table, "w") as table:
        for report in args.reports:
            try:
                header, pins, leaves, sections = parse(report)
            except (OSError, ValueError, KeyError) as error:
                print(f"FAIL boundary: cannot read {report}: {error}")
                status = 1
                continue
            mode, corner = header["mode"], header["corner"].upper()
            tag = f"{mode} {corner}"
            print(f"boundary: {tag}: run {header['run']}")
            unannotated, drivers = header.get("unannotated", -1), header.get("drivers", 0)
            if unannotated < 0 or unannotated > 0.01 * drivers:
                print(f"FAIL boundary_parasitics {tag}: {unannotated} of about {drivers} drivers without parasitics")
                status = 1

            # Split each path where it crosses a slice edge; the net that crosses counts to its driving side.
            # The crossing is found by the leaf pin beside the slice port, because the timer may name the net from either level.
            shared = sorted(leaf for leaf, served in leaves.items() if len(served) > 1)
            if shared:
                print(f"boundary: {tag}: {len(shared)} leaf pins serve more than one slice port, first {shared[0]}")
            worst = {}
            for section in sections:
                if section["kind"] != "paths":
                    continue
                for check in section["checks"]:
                    points = check["source_path"]
                    names = [point["pin"] for point in points]
                    start = check["startpoint"]
                    begin = next((i for i, name in enumerate(names) if name == start or name.startswith(start + "/")), 0)
                    launch = points[begin]["arrival"]

                    # Count from the launching register's clock pin, so that the driving side includes clock to output.
                    # The timer starts the data path at the register's output.
                    clock_path = check.get("source_clock_path") or []
                    if clock_path and clock_path[-1]["pin"].rsplit("/", 1)[0] == start.rsplit("/", 1)[0]:
                        launch = clock_path[-1]["arrival"]
                    arrival = check["data_arrival_time"]
                    margin = check.get("margin", 0.0)
                    slack = check["slack"]
                    for index in range(begin + 1, len(points)):
                        before, after = domain(names[index - 1]), domain(names[index])
                        if before == after:
                            continue
                        if after != "top":
                            leaf = names[index]
                            driving, receiving = "top", "slice"
                        else:
                            leaf = names[index - 1]
                            driving, receiving = "slice", "top"
                        sides = {driving: (points[index]["arrival"] - launch) * 1e12,
                                 receiving: (arrival - points[index]["arrival"] + margin) * 1e12}
                        for pin in leaves.get(leaf, []):
                            if pin not in pins:
                                continue
                            entry = worst.setdefault(pin, {"top": -1e9, "slice": -1e9, "slack": 1e9, "path": ""})
                            entry["top"] = max(entry["top"], sides["top"])
                            entry["slice"] = max(entry["slice"], sides["slice"])
                            if slack * 1e12 < entry["slack"]:
                                entry["slack"] = slack * 1e12
                                entry["path"] = f"{start} -> {check['endpoint']}"

            # Judge every pin, and gather the ports of each slice
            ports = collections.OrderedDict()
            missing = []
            table.write(f"# {tag}, run {header['run']}\n")
            table.write("# pin direction top_side_ps slice_side_ps top_budget slice_budget slack_ps verdict path\n")
            for pin, direction in pins.items():
                port = re.sub(r"\[\d+\]$", "", pin.split("/", 1)[1])
                budget_top, budget_slice = budgets.get(port, REGISTERED)
                key = (pin.split("/")[0], port)
                group = ports.setdefault(key, {"count": 0, "top": -1e9, "slice": -1e9, "slack": 1e9,
                                               "bad": 0, "none": 0, "budget": (budget_top, budget_slice)})
                group["count"] += 1
                entry = worst.get(pin)
                if entry is None:
                    group["none"] += 1
                    missing.append(pin)
                    table.write(f"{pin} {direction} - - {budget_top:.0f} {budget_slice:.0f} - NO_PATH\n")
                    continue
                over = entry["slack"] < 0 or (mode == "func" and (entry["top"] > budget_top or entry["slice"] > budget_slice))
                group["bad"] += over
                for field in ("top", "slice"):
                    group[field] = max(group[field], entry[field])
                group["slack"] = min(group["slack"], entry["slack"])
                table.write(f"{pin} {direction} {entry['top']:.1f} {entry['slice']:.1f} {budget_top:.0f} {budget_slice:.0f} "
                            f"{entry['slack']:.1f} {'FAIL' if over else 'PASS'} {entry['path']}\n")

            # Print one line for each port of each slice
            for (instance, port), group in ports.items():
                budget_top, budget_slice = group["budget"]
                if group["none"] == group["count"] and port in UNTIMED_BY_DESIGN:
                    print(f"WAIVED boundary {tag} {instance}/{port}: no path through its {group['count']} pins, "
                          f"because {UNTIMED_BY_DESIGN[port]}")
                    continue
                if group["none"] == group["count"]:
                    verdict = "FAIL" if mode == "func" else "INFO"
                    print(f"{verdict} boundary {tag} {instance}/{port}: no path through its {group['count']} pins")
                    status |= verdict == "FAIL"
                    continue
                verdict = "FAIL" if group["bad"] or (mode == "func" and group["none"]) else "PASS"
                status |= verdict == "FAIL"
                budget_text = (f"budgets {budget_top:.0f}/{budget_slice:.0f} ps" if mode == "func"
                               else "budgets not applied in shift, slack only")
                print(f"{verdict} boundary {tag} {instance}/{port} ({group['count']} pins): top side {group['top']:.1f} ps, "
                      f"slice side {group['slice']:.1f} ps, slack {group['slack']:.1f} ps, {budget_text}"
                      + (f", {group['bad']} pins over" if group["bad"] else "")
                      + (f", {group['none']} pins without a path" if group["none"] else ""))

            # Hold through any slice pin
            holds = [section for section in sections if section["kind"] == "hold"]
            if not holds or not holds[0]["checks"]:
                print(f"FAIL boundary_hold {tag}: no hold path reported")
                status = 1
            else:
                check = holds[0]["checks"][0]
                slack = check["slack"] * 1e12
                verdict = "PASS" if slack >= 0 else "FAIL"
                status |= verdict == "FAIL"
                print(f"{verdict} boundary_hold {tag}: worst hold slack through a slice pin {slack:.1f} ps, "
                      f"{check['startpoint']} -> {check['endpoint']}")
            print(f"boundary: {tag}: {len(pins)} slice pins, {len(worst)} with a path, {len(missing)} without")
    print(f"{'PASS' if status == 0 else 'FAIL'} boundary: table in {args.table}")
    return status


if __name__ == "__main__":
    sys.exit(main())
