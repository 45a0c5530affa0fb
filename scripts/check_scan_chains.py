#!/usr/bin/env python3
"""Scan shift simulation through every chain of a netlist."""

import argparse
import collections
import os
import re
import random
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out"}


class Chain:
    def __init__(self, first, last, length, inverted):
        self.first, self.last, self.length, self.inverted = first, last, length, inverted


# Index the loads of every net
def loads_of(module):
    loads = collections.defaultdict(list)
    for master, name, pins in module.instances:
        for pin, bits in pins.items():
            if master == "assign" and pin == "Y":
                continue
            if pin in OUTPUT_PINS and master != "assign":
                continue
            for index, bit in enumerate(bits):
                loads[bit].append((master, name, pin, index, pins))
    return loads


# Follow one chain from a scan input to a scan output
def trace(module, start, loads, boxes, box_module):
    length, inverted, net, flops = 0, False, start, []
    for _ in range(1_000_000):
        if re.match(r"^scan_out\[\d+\]$", net) and module.ports.get("scan_out") == "output":
            return Chain(start, net, length, inverted), flops
        steps = []
        for master, name, pin, index, pins in loads[net]:
            if SCAN_FLOP.match(master) and pin == "SI":
                steps.append(("flop", name, pins["QN"][0]))
            elif (BUFFER.match(master) or master == "assign") and pin == "A":
                steps.append(("buffer", name, pins["Y"][0]))
            elif INVERTER.match(master) and pin == "A":
                steps.append(("inverter", name, pins["Y"][0]))
            elif master == box_module and pin == "scan_in":
                width = len(pins["scan_in"])
                bit = width - 1 - index
                chain = boxes.get(f"scan_in[{bit}]")
                if chain is None:
                    raise ValueError(f"{name}/scan_in[{bit}] starts no chain of {box_module}")
                out_bit = int(re.search(r"\[(\d+)\]", chain.last).group(1))
                out_net = pins["scan_out"][len(pins["scan_out"]) - 1 - out_bit]
                steps.append(("box", (name, chain), out_net))
        # Buffers that lead nowhere on the chain are dropped by looking one step ahead
        if len(steps) > 1:
            steps = [step for step in steps if step[0] in ("flop", "box") or reaches(step[2], loads, module, box_module)]
        if len(steps) != 1:
            kinds = ", ".join(f"{kind} {name if kind != 'box' else name[0]}" for kind, name, _ in steps)
            raise ValueError(f"chain from {start} branches or ends at net {net} after {length} flops ({kinds or 'no load'})")
        kind, name, net = steps[0]
        if kind == "flop":
            length += 1
            inverted = not inverted
            flops.append(name)
        elif kind == "inverter":
            inverted = not inverted
        elif kind == "box":
            length += name[1].length
            inverted ^= name[1].inverted
    raise ValueError(f"chain from {start} does not end")


# Tell whether a net leads to a chain element through buffers and inverters
def reaches(net, loads, module, box_module, depth=0):
    if depth > 64:
        return False
    if re.match(r"^scan_out\[\d+\]$", net) and module.ports.get("scan_out") == "output":
        return True
    for master, name, pin, index, pins in loads[net]:
        if SCAN_FLOP.match(master) and pin == "SI":
            return True
        if master == box_module and pin == "scan_in":
            return True
        if (BUFFER.match(master) or INVERTER.match(master) or master == "assign") and pin == "A":
            if reaches(pins["Y"][0], loads, module, box_module, depth + 1):
                return True
    return False


# Trace every chain of one module
def trace_module(module, boxes=None, box_module=None):
    loads = loads_of(module)
    width = module.widths.get("scan_in")
    if module.ports.get("scan_in") != "input" or width is None:
        raise ValueError(f"{module.name} has no scan_in bus")
    chains, on_chain = {}, set()
    for bit in range(min(width), max(width) + 1):
        chain, flops = trace(module, f"scan_in[{bit}]", loads, boxes or {}, box_module)
        chains[chain.first] = chain
        on_chain.update(flops)
    flops = [name for master, name, _ in module.instances if SCAN_FLOP.match(master) or PLAIN_FLOP.match(master)]
    off_chain = [name for name in flops if name not in on_chain]
    return chains, len(flops), off_chain


# Write a copy of the netlist with the bad case applied: "tie_se CHAIN POSITION VALUE" ties one chain flop's SE
def write_netlist(source, target, mutations, flop_lists):
    ties = {}
    for line in mutations:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] != "tie_se" or len(words) != 4:
            raise ValueError(f"unknown bad-case line: {line.strip()}")
        ties[flop_lists[f"scan_in[{words[1]}]"][int(words[2])]] = words[3]
    pending = None
    with open(source) as netlist_in, open(target, "w") as netlist_out:
        for line in netlist_in:
            if re.match(r"^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\)\s*;", line):
                continue
            match = re.match(r"^\s*SDF\w+\s+(\\\S+|\S+)\s*\(", line)
            if match:
                pending = match.group(1)
            if pending in ties and ".SE(" in line:
                line = re.sub(r"\.SE\([^)]*\)", f".SE(1'b{ties[pending]})", line)
                print(f"scan_chains: bad case, SE of {pending} tied to {ties[pending]}")
                del ties[pending]
            netlist_out.write(line)
    if ties:
        raise ValueError(f"bad case names flops that were not found: {list(ties)}")


# Write the testbench: shift a random pattern into every chain at once and compare each output
def write_testbench(path, module, chains, cycles, seed):
    random.seed(seed)
    inputs = {name: module.widths[name] for name, kind in module.ports.items() if kind == "input"}
    lines = ["module tb;", "  logic clk = 1'b0;"]
    for name, width in inputs.items():
        if name == "clk":
            continue
        lines.append(f"  logic {'[%d:%d] ' % width if width else ''}{name}_drive = '0;")
    out_width = module.widths["scan_out"]
    lines.append(f"  logic [{out_width[0]}:{out_width[1]}] scan_out_seen;")
    ports = [f"    .{name}({'clk' if name == 'clk' else name + '_drive'})" for name in inputs]
    ports.append("    .scan_out(scan_out_seen)")
    lines.append(f"  {module.name} dut (\n" + ",\n".join(ports) + "\n  );")
    order = sorted(chains.values(), key=lambda chain: int(re.search(r"\d+", chain.first).group(0)))
    lines.append(f"  logic [{len(order) - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  int errors [" + str(len(order)) + "];")
    lines.append("  int compared [" + str(len(order)) + "];")
    lines.append("  initial begin")
    for number in range(cycles):
        bits = "".join(random.choice("01") for _ in order)
        lines.append(f"    pattern[{number}] = {len(order)}'b{bits};")
    lines.append("    scan_en_drive = 1'b1;")
    lines.append("    test_mode_drive = 1'b1;")
    lines.append("    rst_n_drive = 1'b1;")
    lines.append(f"    for (int chain = 0; chain < {len(order)}; chain++) begin errors[chain] = 0; compared[chain] = 0; end")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append("      #5 clk = 1'b0;")
    for index, chain in enumerate(order):
        position = len(order) - 1 - index
        expected = "~" if chain.inverted else ""
        lines.append(f"      if (cycle >= {chain.length}) begin")
        lines.append(f"        compared[{index}]++;")
        lines.append(f"        if (scan_out_seen[{chain.last[len('scan_out['):-1]}] !== "
                     f"{expected}pattern[cycle - {chain.length}][{position}]) errors[{index}]++;")
        lines.append("      end")
    for index, chain in enumerate(order):
        position = len(order) - 1 - index
        lines.append(f"      scan_in_drive[{chain.first[len('scan_in['):-1]}] = pattern[cycle][{position}];")
    lines.append("      #5 clk = 1'b1;")
    lines.append("    end")
    for index, chain in enumerate(order):
        lines.append(f'    $display("chain {chain.first} {chain.last} length {chain.length} '
                     f'{"inverted" if chain.inverted else "direct"} compared %0d errors %0d", '
                     f"compared[{index}], errors[{index}]);")
    lines.append('    $display("simulation done");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")
    return order


# Write models of the clock gates: a latch open while CLK is low holds ENA or SE, and GCLK is CLK and the latch
def write_clock_gates(path, masters):
    with open(path, "w") as models:
        for master in sorted(masters):
            models.write(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                         "  reg enable_latched;\n"
                         "  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE;\n"
                         "  assign GCLK = CLK & enable_latched;\n"
                         "endmodule\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--box-netlist", help="netlist of the block instantiated in the level")
    parser.add_argument("--box", default="wdec_slice")
    parser.add_argument("--cells", required=True, help="cell models written from the Liberty files")
    parser.add_argument("--models", nargs="*", default=[], help="SRAM models")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--bad-case", help="edits that break the netlist copy")
    parser.add_argument("--chains", type=int, required=True, help="expected number of chains")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--run", default="")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)

    # Trace the block's chains, then the level's
    boxes = {}
    files = []
    clock_gates = set()
    try:
        if args.box_netlist:
            box = netlist.read(args.box_netlist)[args.box]
            boxes, box_flops, box_off = trace_module(box)
            print(f"scan_chains: {args.box}: {len(boxes)} chains, {box_flops} flops, {len(box_off)} on no chain")
            for chain in boxes.values():
                print(f"scan_chains:   {args.box} {chain.first} -> {chain.last}: {chain.length} flops, "
                      f"{'inverted' if chain.inverted else 'direct'}")
            clock_gates.update(master for master, _, _ in box.instances if CLOCK_GATE.match(master))
            box_copy = os.path.join(args.folder, f"{args.box}.v")
            write_netlist(args.box_netlist, box_copy, [], {})
            files.append(box_copy)
        module = netlist.read(args.netlist)[args.top]
        loads = loads_of(module)
        chains, flops_total, off_chain = {}, 0, []
        flop_lists = {}
        width = module.widths["scan_in"]
        for bit in range(min(width), max(width) + 1):
            chain, flops = trace(module, f"scan_in[{bit}]", loads, boxes, args.box)
            chains[chain.first] = chain
            flop_lists[chain.first] = flops
        all_flops = [name for master, name, _ in module.instances if SCAN_FLOP.match(master) or PLAIN_FLOP.match(master)]
        on_chain = {name for flops in flop_lists.values() for name in flops}
        off_chain = [name for name in all_flops if name not in on_chain]
        clock_gates.update(master for master, _, _ in module.instances if CLOCK_GATE.match(master))
    except (ValueError, KeyError) as error:
        print(f"FAIL scan_chains: trace of the netlist: {error}")
        return 1
    print(f"scan_chains: {args.top}: {len(chains)} chains, {len(all_flops)} own flops, {len(off_chain)} on no chain")
    for chain in chains.values():
        print(f"scan_chains:   {args.top} {chain.first} -> {chain.last}: {chain.length} flops, "
              f"{'inverted' if chain.inverted else 'direct'}")
    if off_chain:
        print(f"scan_chains: flops on no chain: {' '.join(off_chain[:10])}{' ...' if len(off_chain) > 10 else ''}")

    # Copy the level's netlist, with the bad case if one is given
    level_copy = os.path.join(args.folder, f"{args.top}.v")
    mutations = open(args.bad_case).readlines() if args.bad_case else []
    try:
        write_netlist(args.netlist, level_copy, mutations, flop_lists)
    except (ValueError, KeyError, IndexError) as error:
        print(f"FAIL scan_chains: bad case: {error}")
        return 1
    files.insert(0, level_copy)

    # Write the bench and the clock gate models
    cycles = max(chain.length for chain in chains.values()) + 64
    bench = os.path.join(args.folder, "tb.sv")
    order = write_testbench(bench, module, chains, cycles, args.seed)
    gates = os.path.join(args.folder, "clock_gates.v")
    write_clock_gates(gates, clock_gates)

    # Build and run in Verilator, two-state from a random start
    build = os.path.join(args.folder, "obj")
    command = ["verilator", "--binary", "-j", str(args.threads), "--top-module", "tb", "-Mdir", build,
               "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--timing", "-CFLAGS", "-O1",
               bench, gates, args.cells, *args.models, *files]
    print(f"scan_chains: building the bench for {len(order)} chains, {cycles} cycles")
    with open(os.path.join(args.folder, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"FAIL scan_chains: the bench did not build (see {args.folder}/build.log)")
            return 1
    print("scan_chains: running")
    result = subprocess.run([os.path.join(build, "Vtb"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
                            capture_output=True, text=True)
    with open(os.path.join(args.folder, "run.log"), "w") as log:
        log.write(result.stdout + result.stderr)

    # Judge each chain
    status = 0 if result.returncode == 0 and "simulation done" in result.stdout else 1
    if status:
        print(f"FAIL scan_chains: the simulation did not finish (exit {result.returncode})")
    seen = 0
    for line in result.stdout.splitlines():
        match = re.match(r"chain (\S+) (\S+) length (\d+) (\w+) compared (\d+) errors (\d+)", line)
        if not match:
            continue
        seen += 1
        first, last, length, polarity, compared, errors = match.groups()
        good = int(errors) == 0 and int(compared) >= 64 and int(length) > 0
        status |= 0 if good else 1
        print(f"{'PASS' if good else 'FAIL'} scan_chain {args.top} {first} -> {last}: {length} flops, {polarity}, "
              f"{compared} bits compared, {errors} wrong")
    if seen != args.chains or len(order) != args.chains:
        print(f"FAIL scan_chains: {seen} chains simulated, {args.chains} expected")
        status = 1
    print(f"{'PASS' if status == 0 else 'FAIL'} scan_chains {args.top}: {seen} chains shifted{args.run}")
    return status


if __name__ == "__main__":
    sys.exit(main())
