#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import defaultdict

KIT_FILES = (
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
)
FLAVOURS = ("R", "L", "SL")
EMPTY_CELL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAPx\d+)_ASAP7_75t_(R|L|SL)$")


# NETLIST PARSING

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, msb, lsb) with msb None for a scalar
        self.widths = {}       # net name -> (msb, lsb) or None
        self.instances = []    # (cell, name, {pin bit: net bit})
        self.assigns = []      # (lhs bit, rhs bit)

    def bits(self, name):
        span = self.widths.get(name)
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.at = 0

    def peek(self):
        return self.items[self.at][1] if self.at < len(self.items) else None

    def take(self, expected=None):
        kind, value = self.items[self.at]
        if expected is not None and value != expected:
            raise SyntaxError(f"expected {expected!r}, found {value!r} at token {self.at}")
        self.at += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range_(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        kind = self.items[self.at][0]
        self.take()
        if kind == "number":
            width = int(value.split("'")[0]) if "'" in value and value[0] != "'" else 1
            return [f"const:{value}"] * width
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{value}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{value}[{first}]"]
        return module.bits(value)

    def module(self):
        self.take("module")
        module = Module(self.take())
        self.skip_statement()
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                span = self.range_() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    module.widths[name] = span
                    if word != "wire":
                        module.ports[name] = (word, *(span or (None, None)))
                    if self.take() == ";":
                        break
            elif word == "assign":
                lhs = self.expression(module)
                self.take("=")
                rhs = self.expression(module)
                self.take(";")
                module.assigns += zip(lhs, rhs)
            else:
                name = self.take()
                pins = {}
                self.take("(")
                while self.peek() == ".":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    bits = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                    pins[pin] = bits
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances.append((word, name, pins))


def read_netlist(path):
    with open(path) as handle:
        parser = Parser(handle.read())
    modules = {}
    while parser.peek() is not None:
        if parser.peek() == "module":
            module = parser.module()
            modules[module.name] = module
        else:
            parser.take()
    return modules


def connect(modules):
    """Turn each instance's pin buses into single bits, now that every module's ports are known."""
    for module in modules.values():
        resolved = []
        for cell, name, pins in module.instances:
            child = modules.get(cell)
            bits = {}
            for pin, nets in pins.items():
                if child is not None and pin in child.ports:
                    names = child.bits(pin)
                    bits.update(zip(names[len(names) - len(nets):], nets))
                elif len(nets) == 1:
                    bits[pin] = nets[0]
            resolved.append((cell, name, bits))
        module.instances = resolved


# CELL MODELS

def read_kit(kit_dir):
    cells = {}
    primitives = {}
    for file_name in KIT_FILES:
        with open(os.path.join(kit_dir, file_name)) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group())
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.M | re.S):
            cells.setdefault(match.group(1), match.group())
    return cells, primitives


def cell_kind(body):
    """Classify a cell by its model: scan flop, buffer, inverter or other."""
    outputs = re.findall(r"^\s*output\s+(\w+)\s*;", body, re.M)
    inputs = re.findall(r"^\s*input\s+([\w\s,]+);", body, re.M)
    inputs = [name.strip() for group in inputs for name in group.split(",")]
    function = body.split("// Function", 1)[-1].split("// Timing", 1)[0]
    gates = re.findall(r"^\s*(buf|not)\s*\((\w+),\s*(\w+)\)\s*;", function, re.M)
    if {"SI", "SE"} <= set(inputs) and len(outputs) == 1:
        return ("flop", outputs[0], outputs[0].endswith("N"))
    if len(inputs) == 1 and len(outputs) == 1 and len(gates) == 1 and function.count(";") == 1:
        kind, output, source = gates[0]
        if output == outputs[0] and source == inputs[0]:
            return ("wire", outputs[0], kind == "not")
    return None


def base_name(cell):
    for flavour in FLAVOURS:
        suffix = f"_ASAP7_75t_{flavour}"
        if cell.endswith(suffix):
            return cell[: -len(suffix)] + "_ASAP7_75t_R", flavour
    return None, None


def write_cells(path, used, kit_cells, primitives):
    missing = []
    with open(path, "w") as out:
        out.write("`timescale 1ns/10ps\n\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for cell in sorted(used):
            base, _ = base_name(cell)
            if base in kit_cells:
                body = kit_cells[base].replace(base, cell, 1)
                out.write(f"`timescale 1ns/10ps\n`celldefine\n{body}\n`endcelldefine\n\n")
            elif EMPTY_CELL.match(cell):
                out.write(f"module {cell};\nendmodule\n\n")
            elif base is not None:
                missing.append(cell)
    return missing


# CHAIN TRACE

class Design:
    def __init__(self, modules, top, kit_cells):
        self.modules = modules
        self.top = top
        self.kinds = {}
        for module in modules.values():
            for cell, _, _ in module.instances:
                if cell not in self.kinds and cell not in modules:
                    base, _ = base_name(cell)
                    self.kinds[cell] = cell_kind(kit_cells[base]) if base in kit_cells else None
        self.loads = {}
        self.index = {}
        for module in modules.values():
            self.index[module.name] = {name: index for index, (_, name, _) in enumerate(module.instances)}
            loads = defaultdict(list)
            for index, (cell, _, pins) in enumerate(module.instances):
                kind = self.kinds.get(cell)
                for pin, net in pins.items():
                    if cell in modules:
                        if modules[cell].ports.get(pin.split("[")[0], ("",))[0] == "input":
                            loads[net].append((index, pin))
                    elif kind and (pin == "SI" if kind[0] == "flop" else pin != kind[1]):
                        loads[net].append((index, pin))
            for lhs, rhs in module.assigns:
                loads[rhs].append((None, lhs))
            self.loads[module.name] = loads

    def reach(self, path, net):
        """Every scan input or top scan output that a net reaches through buffers, inverters, assigns and ports,
        each with the number of inverters on the way."""
        found = []
        pending = [(path, net, 0)]
        seen = set()
        while pending:
            path, net, inverters = pending.pop()
            if (path, net) in seen:
                continue
            seen.add((path, net))
            module = self.modules[path[-1][1]]
            for index, pin in self.loads[module.name].get(net, []):
                if index is None:
                    pending.append((path, pin, inverters))
                    continue
                cell, name, pins = module.instances[index]
                if cell in self.modules:
                    pending.append((path + ((name, cell),), pin, inverters))
                    continue
                kind = self.kinds[cell]
                if kind[0] == "flop":
                    found.append(("flop", path, index, inverters))
                elif kind[1] in pins:
                    pending.append((path, pins[kind[1]], inverters + kind[2]))
            port = net.split("[")[0]
            if module.ports.get(port, ("",))[0] != "output":
                continue
            if len(path) == 1:
                if port == "scan_out":
                    found.append(("port", path, net, inverters))
                continue
            parent = self.modules[path[-2][1]]
            _, _, pins = parent.instances[self.index[parent.name][path[-1][0]]]
            if net in pins:
                pending.append((path[:-1], pins[net], inverters))
        return found

    def trace(self, chain):
        path = ((None, self.top),)
        net = f"scan_in[{chain}]"
        flops = []
        inverters = 0
        visited = set()
        while True:
            found = self.reach(path, net)
            if len(found) != 1:
                where = "/".join(name for name, _ in path[1:]) or self.top
                problem = "ends nowhere" if not found else f"forks to {len(found)} places"
                return flops, inverters, f"chain {chain} {problem} after net {where}/{net}"
            kind, path, target, count = found[0]
            inverters += count
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    return flops, inverters, f"chain {chain} reaches {target}"
                return flops, inverters, None
            if (path, target) in visited:
                return flops, inverters, f"chain {chain} loops"
            visited.add((path, target))
            cell, name, pins = self.modules[path[-1][1]].instances[target]
            _, output, inverting = self.kinds[cell]
            flops.append((path, name, inverting))
            if output not in pins:
                return flops, inverters, f"chain {chain} ends at the open output of {name}"
            net = pins[output]


# CHAIN REPORTS

def read_report(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["chain"] and len(fields) >= 10:
                chains.append({
                    "chain": int(fields[1]), "clock": fields[3], "flops": int(fields[5]),
                    "first": fields[7].replace("\\", ""), "last": fields[9].replace("\\", ""),
                })
    return chains


# GENERATED SOURCES

def write_package(path, chains):
    count = len(chains)

    def array(values):
        return "'{" + ", ".join(values) + "}"

    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n\npackage scan_shift_chains_pkg;\n\n")
        out.write(f"  localparam int CHAINS = {count};\n")
        out.write(f"  localparam int LENGTH [CHAINS] = {array(str(chain['length']) for chain in chains)};\n")
        out.write(f"  localparam bit INVERTED [CHAINS] = {array(str(int(chain['inverted'])) for chain in chains)};\n")
        out.write(f"  localparam string CLOCK [CHAINS] = {array(repr_sv(chain['clock']) for chain in chains)};\n")
        out.write(f"  localparam int MAX_LENGTH = {max([chain['length'] for chain in chains] + [1])};\n\n")
        out.write("endpackage\n")


def repr_sv(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def write_harness(path, module, clocks):
    chains = module.ports["scan_in"]
    width = abs(chains[1] - chains[2]) + 1
    lines = [
        "module scan_shift_dut (",
        "  input  logic clk,",
        f"  input  logic [{width - 1}:0] scan_in,",
        f"  output logic [{width - 1}:0] scan_out",
        ");",
        "",
        f"  {module.name} dut (",
    ]
    connections = []
    for name, (direction, msb, lsb) in module.ports.items():
        if name in ("scan_in", "scan_out"):
            value = name
        elif direction != "input":
            value = ""
        elif name in clocks:
            value = "clk"
        elif name == "scan_en" or name.endswith("rst_n"):
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{name}({value})")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


# FAULTS FOR THE SELF-TEST

def scan_input(text, instance):
    """Find the SI connection of one instance in a netlist's text."""
    escape = "\\" if re.search(r"\W", instance) else ""
    match = re.search(r"\s" + re.escape(escape + instance) + r"\s*\([^;]*?\.SI\(([^)]*)\)", text)
    if match is None:
        raise SystemExit(f"no scan input on {instance}")
    return match


def inject_faults(netlist, flops, swaps, cuts, out_path):
    with open(netlist) as handle:
        text = handle.read()
    edits = []
    notes = []
    for chain, first, second in swaps:
        a = scan_input(text, flops[chain][first][1])
        b = scan_input(text, flops[chain][second][1])
        edits.append((a.start(1), a.end(1), b.group(1)))
        edits.append((b.start(1), b.end(1), a.group(1)))
        notes.append(f"fault: chain {chain} has the scan inputs at positions {first} and {second} swapped "
                     f"({flops[chain][first][1]} and {flops[chain][second][1]})")
    for chain, position in cuts:
        match = scan_input(text, flops[chain][position][1])
        edits.append((match.start(1), match.end(1), ""))
        notes.append(f"fault: chain {chain} has the scan input at position {position} open ({flops[chain][position][1]})")
    for start, end, value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    with open(out_path, "w") as handle:
        handle.write(text)
    return notes
    for start, end, value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    with open(out_path, "w") as handle:
        handle.write(text)


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist first")
    parser.add_argument("--report", nargs="*", default=[], help="MODULE=scan_chains.rpt")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--swap", nargs=3, type=int, action="append", default=[], metavar=("CHAIN", "A", "B"),
                        help="swap the scan inputs of the flops at two positions of a chain")
    parser.add_argument("--cut", nargs=2, type=int, action="append", default=[], metavar=("CHAIN", "POSITION"),
                        help="leave the scan input of the flop at a position of a chain open")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    modules = {}
    source_of = {}
    for path in args.netlist:
        for name, module in read_netlist(path).items():
            modules[name] = module
            source_of[name] = path
    connect(modules)
    top = modules[args.top]
    kit_cells, primitives = read_kit(args.kit)
    design = Design(modules, args.top, kit_cells)

    # Expected length and polarity of every chain
    reports = {}
    for entry in args.report:
        module, path = entry.split("=", 1)
        reports[module] = read_report(path) if os.path.exists(path) else None
    _, msb, lsb = top.ports["scan_in"]
    chains = []
    flops_of = {}
    problems = []
    for chain in range(min(msb, lsb), max(msb, lsb) + 1):
        flops, inverters, problem = design.trace(chain)
        flops_of[chain] = flops
        inverted = (sum(inverting for _, _, inverting in flops) + inverters) % 2 == 1
        owners = {path for path, _, _ in flops}
        record = {"chain": chain, "length": len(flops) if problem is None else -1, "inverted": inverted,
                  "inverters": inverters, "clock": "-", "check": "-"}
        if problem:
            problems.append(problem)
            record["check"] = "untraced"
        elif len(owners) > 1:
            record["check"] = f"spans {len(owners)} instances"
        else:
            path = owners.pop()
            module = path[-1][1]
            prefix = ".".join(name for name, _ in path[1:])
            record["owner"] = prefix or module
            first, last = flops[0][1], flops[-1][1]
            report = reports.get(module)
            if report is None:
                record["check"] = "no report"
            else:
                matches = [entry for entry in report if entry["first"] == first and entry["last"] == last]
                if len(matches) != 1 or matches[0]["flops"] != len(flops):
                    problems.append(f"chain {chain} ({len(flops)} flops, {first} to {last}) differs from the "
                                    f"chain report of {module}")
                    record["check"] = "differs"
                else:
                    record["check"] = f"report chain {matches[0]['chain']}"
                    record["clock"] = matches[0]["clock"]
        chains.append(record)

    # Netlists to simulate, with faults if asked
    sources = list(args.netlist)
    notes = []
    if args.swap or args.cut:
        chosen = {chain for chain, _, _ in args.swap} | {chain for chain, _ in args.cut}
        owners = {flops_of[chain][0][0][-1][1] for chain in chosen}
        if len(owners) != 1:
            raise SystemExit("faults must all lie in one module")
        original = source_of[owners.pop()]
        broken = os.path.join(args.out, "broken_" + os.path.basename(original))
        notes = inject_faults(original, flops_of, args.swap, args.cut, broken)
        notes.append(f"faults are in {broken}, expectations from {original}")
        sources[sources.index(original)] = broken

    used = {cell for module in modules.values() for cell, _, _ in module.instances if cell not in modules}
    missing = write_cells(os.path.join(args.out, "cells.v"), used, kit_cells, primitives)
    if missing:
        problems.append("no model for " + " ".join(sorted(missing)))
    write_package(os.path.join(args.out, "chains_pkg.sv"), chains)
    write_harness(os.path.join(args.out, "harness.sv"), top, args.clocks)
    here = os.path.dirname(os.path.abspath(__file__))
    with open(os.path.join(args.out, "files.f"), "w") as out:
        for path in [os.path.join(args.out, "chains_pkg.sv"), os.path.join(args.out, "cells.v"), *args.models,
                     *sources, os.path.join(args.out, "harness.sv"), os.path.join(here, "scan_shift_tb.sv")]:
            out.write(os.path.abspath(path) + "\n")

    with open(os.path.join(args.out, "chains.txt"), "w") as out:
        out.write(f"{'chain':>5} {'flops':>6} {'inverters':>9} {'polarity':>9} {'clock':>5}  {'owner':<10} check\n")
        for record in chains:
            polarity = "inverted" if record["inverted"] else "true"
            out.write(f"{record['chain']:>5} {record['length']:>6} {record['inverters']:>9} {polarity:>9} "
                      f"{record['clock']:>5}  {record.get('owner', '-'):<10} {record['check']}\n")
        for line in notes:
            out.write(line + "\n")
        for problem in problems:
            out.write(f"problem: {problem}\n")
    with open(os.path.join(args.out, "chains.txt")) as handle:
        sys.stdout.write(handle.read())
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
