#!/usr/bin/env python3
"""Splice a free spare flop into a scan chain of a copy of a partition's netlist, as a metal-only change
does (doc/plan.rst, "Spare cells"), and write the chain report and the chain that the copy should show.

The chain is traced with the scan shift's own tracer (tb/scan/scan_chains.py). The link taken is the one
nearest the middle of the chain where a flop's output drives the next flop's scan input directly, so the
chain keeps its first and last flop and gains one flop, and one inversion where the spare inverts."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "scan"))
import scan_chains  # noqa: E402

SPARE_FLOP = re.compile(r"^spare_island_\d+_\d+_flop_\d+$")
SPLICE_NET = "spare_splice_qn"


def fail(message):
    raise SystemExit(f"scan splice: {message}")


# NETLIST TEXT

def instance_text(text, instance):
    escape = "\\" if re.search(r"\W", instance) else ""
    match = re.search(r"\s" + re.escape(escape + instance) + r"\s*\(([^;]*)\)\s*;", text)
    if match is None:
        fail(f"no instance {instance} in the netlist")
    return match


def pin_text(text, instance, pin):
    escape = "\\" if re.search(r"\W", instance) else ""
    match = re.search(r"\s" + re.escape(escape + instance) + r"\s*\([^;]*?\." + pin + r"\(([^)]*)\)", text)
    if match is None:
        fail(f"no pin {pin} on {instance}")
    return match


# CHAIN AND SPARE

def chain_of_clock(report, clock):
    chains = [entry for entry in scan_chains.read_report(report) if entry["clock"] == clock]
    if len(chains) != 1:
        fail(f"{report} has {len(chains)} chains of clock {clock}, not one")
    return chains[0]


def free_spare(module, kinds):
    """The first spare flop by name whose clock, scan enable and scan input are all on one net, its tie."""
    for cell, name, pins in sorted(module.instances, key=lambda instance: instance[1]):
        if not SPARE_FLOP.match(name) or kinds.get(cell, (None,))[0] != "flop":
            continue
        tie = {pins.get(pin) for pin in ("CLK", "SE", "SI")}
        if len(tie) == 1 and None not in tie and kinds[cell][1] not in pins:
            return cell, name, pins
    fail(f"no free spare flop in {module.name}")


def direct_link(module, index, flops):
    """The position of the flop nearest the middle whose output is the next flop's scan input, without a
    buffer between them."""
    positions = sorted(range(len(flops) - 1), key=lambda position: abs(2 * position - len(flops)))
    for position in positions:
        first = module.instances[index[flops[position][1]]]
        second = module.instances[index[flops[position + 1][1]]]
        net = first[2].get("QN")
        if net is not None and second[2].get("SI") == net:
            return position
    fail("no link of the chain joins two flops directly")


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the partition's flat netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--report", required=True, help="the partition's chain report")
    parser.add_argument("--clock", required=True, help="clock of the chain to splice into")
    parser.add_argument("--kit", required=True, help="the kit's Verilog cell models")
    parser.add_argument("--out", required=True, help="folder for the netlist copy, its report and expectation")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    modules = scan_chains.read_netlist(args.netlist)
    scan_chains.connect(modules)
    if args.module not in modules:
        fail(f"no module {args.module} in {args.netlist}")
    kit_cells, _ = scan_chains.read_kit(args.kit)
    design = scan_chains.Design(modules, args.module, kit_cells)
    module = modules[args.module]
    index = design.index[args.module]

    # Chain before the splice
    entry = chain_of_clock(args.report, args.clock)
    flops, inverters, problem = design.trace(entry["chain"])
    if problem:
        fail(problem)
    if any(len(path) != 1 for path, _, _ in flops):
        fail(f"chain {entry['chain']} leaves {args.module}; only a flat netlist is spliced")
    if (flops[0][1], flops[-1][1], len(flops)) != (entry["first"], entry["last"], entry["flops"]):
        fail(f"chain {entry['chain']} differs from {args.report} before the splice")
    inverted = (sum(inverting for _, _, inverting in flops) + inverters) % 2 == 1

    # Link and spare
    position = direct_link(module, index, flops)
    before, after = flops[position][1], flops[position + 1][1]
    spare_cell, spare, spare_pins = free_spare(module, design.kinds)
    _, spare_output, spare_inverting = design.kinds[spare_cell]

    # Edits: the spare takes the link's net on SI, drives the next flop's SI and shares the clock leaf
    # and scan enable of the flop ahead of it.
    with open(args.netlist) as handle:
        text = handle.read()
    link = pin_text(text, after, "SI")
    clock = pin_text(text, before, "CLK").group(1)
    enable = pin_text(text, before, "SE").group(1)
    edits = [(link.start(1), link.end(1), SPLICE_NET)]
    for pin, value in (("CLK", clock), ("SE", enable), ("SI", link.group(1))):
        match = pin_text(text, spare, pin)
        edits.append((match.start(1), match.end(1), value))
    body = instance_text(text, spare)
    edits.append((body.end(1), body.end(1), f",\n    .{spare_output}({SPLICE_NET})"))
    declaration = re.search(r"^\s*wire\s", text, re.M)
    if declaration is None:
        fail("no wire declaration to add the new net beside")
    edits.append((declaration.start(), declaration.start(), f" wire {SPLICE_NET};\n"))
    for start, end, value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    netlist_out = os.path.join(args.out, os.path.basename(args.netlist))
    with open(netlist_out, "w") as handle:
        handle.write(text)

    # Report and expectation of the spliced chain
    length = len(flops) + 1
    polarity = "inverted" if inverted != spare_inverting else "true"
    report_out = os.path.join(args.out, "scan_chains.rpt")
    with open(args.report) as source, open(report_out, "w") as handle:
        for line in source:
            fields = line.split()
            if fields[:2] == ["chain", str(entry["chain"])] and len(fields) >= 10:
                fields[5] = str(length)
                line = " ".join(fields) + "\n"
            handle.write(line)
    with open(os.path.join(args.out, "expected.txt"), "w") as handle:
        handle.write(f"chain {entry['chain']} flops {length} polarity {polarity}\n")
    print(f"spliced {spare} ({spare_cell}) into chain {entry['chain']} ({args.clock}) between {before} and {after}, "
          f"position {position + 1} of {len(flops)}")
    print(f"chain {entry['chain']}: {len(flops)} flops, {'inverted' if inverted else 'true'} before; "
          f"{length} flops, {polarity} after")
    print(f"netlist {netlist_out}, report {report_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
