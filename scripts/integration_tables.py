#!/usr/bin/env python3
"""Write the generated tables of the integration notes.

The pin and supply tables come from the LEF of each level in the hand-off, the clock arrivals from
the top's latency files there, the power and drop figures from the sign-off reports of one named
run, and the spare-cell islands from each level's final DEF. A revision made by a metal-only change
of one partition adds the masks that the change remakes (reports/masks.rpt of its layout), the
spare cells that it took and those left at each island (reports/metal_summary.rpt, and the final
DEFs of the layout before and after the change), and its scan chains against those before it
(reports/scan_chains.rpt). Every input that is missing or does not parse stops the script without
writing.
"""

import argparse
import hashlib
import json
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

ISLAND = re.compile(r"^spare_island_(\d+)_(\d+)_")
SPARE_CELL = re.compile(r"^spare_(?:island_(\d+)_(\d+)_([a-z0-9]+)_\d+|(\d+))$")
TIE_NET = re.compile(r"^spare.*tie_lo$")
MASK_STATES = ("changed", "same")
PARTITION = re.compile(r"^u_(lane\d|ctrl)$")
SIDES = ("west", "east", "south", "north")
WIDE_BUS = 16
GRID = 0.001


class InputError(Exception):
    pass


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def um(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def require(condition, message):
    if not condition:
        raise InputError(message)


# LEF

def read_lef(path):
    """Return the macro's name, width, height and {pin: {use, rects: [(layer, x1, y1, x2, y2)]}}."""
    try:
        text = Path(path).read_text(encoding="utf-8")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    require(macro and size, f"{path}: no MACRO with a SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"USE (\w+) ;", body)
        rects = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                require(layer and len(words) >= 5, f"{path}: pin {name}: unparsed line '{line.strip()}'")
                rects.append((layer, *map(float, words[1:5])))
        require(rects, f"{path}: pin {name} has no shape")
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "rects": rects}
    require(pins, f"{path}: no pins")
    return macro.group(1), float(size.group(1)), float(size.group(2)), pins


def pin_side(rect, width, height):
    _, x1, y1, x2, y2 = rect
    touches = {"west": x1 <= GRID, "east": x2 >= width - GRID, "south": y1 <= GRID, "north": y2 >= height - GRID}
    sides = [side for side in SIDES if touches[side]]
    return sides[0] if len(sides) == 1 else None


def bus_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def pitch_text(positions):
    steps = [round(b - a, 3) for a, b in zip(positions, positions[1:])]
    if not steps:
        return "single pin"
    common, count = Counter(steps).most_common(1)[0]
    if count == len(steps):
        return um(common)
    others = [f"{word} {um(value)}" for word, value in (("least", min(steps)), ("largest", max(steps)))
              if value != common]
    return f"{um(common)} ({', '.join(others)})"


def pin_groups(path):
    """Rows of (ports, pins, side, layer, span from, span to, pitch, wide buses) in order along the edges.

    Ports group by their interface, the name up to the first underscore (lk0_req_page and lk0_rsp_valid
    are lk0_*), and split by edge and layer. Buses of WIDE_BUS pins or more get their own span.
    """
    macro, width, height, pins = read_lef(path)
    groups = defaultdict(lambda: defaultdict(list))
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        require(len(pin["rects"]) == 1, f"{path}: signal pin {name} has {len(pin['rects'])} shapes")
        rect = pin["rects"][0]
        side = pin_side(rect, width, height)
        require(side, f"{path}: signal pin {name} is not on one edge of the die")
        along = (rect[2] + rect[4]) / 2 if side in ("west", "east") else (rect[1] + rect[3]) / 2
        groups[(name.split("_")[0], side, rect[0])][bus_name(name)].append(along)
    rows = []
    for (interface, side, layer), buses in groups.items():
        positions = sorted(position for bus in buses.values() for position in bus)
        if len(buses) == 1:
            bus, bits = next(iter(buses.items()))
            ports = f"{bus}[{len(bits) - 1}:0]" if len(bits) > 1 else bus
        else:
            ports = f"{interface}_*"
        wide = [f"``{bus}`` {um(min(bits))} to {um(max(bits))}" for bus, bits in sorted(buses.items())
                if len(bits) >= WIDE_BUS and len(buses) > 1]
        rows.append((ports, len(positions), side, layer, positions[0], positions[-1], pitch_text(positions),
                     "; ".join(wide)))
    rows.sort(key=lambda row: (SIDES.index(row[2]), row[4], row[0]))
    return macro, width, height, rows


def supply_straps(path):
    """Rows of (net, layer, direction, count, width, length from, to, first centre, pitch)."""
    macro, width, height, pins = read_lef(path)
    rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for rect in pin["rects"]:
            by_layer[rect[0]].append(rect[1:])
        for layer, rects in sorted(by_layer.items()):
            vertical = all(y2 - y1 > x2 - x1 for x1, y1, x2, y2 in rects)
            horizontal = all(x2 - x1 > y2 - y1 for x1, y1, x2, y2 in rects)
            require(vertical or horizontal, f"{path}: {name} on {layer} mixes vertical and horizontal shapes")
            if vertical:
                centres = sorted((x1 + x2) / 2 for x1, _, x2, _ in rects)
                widths = {round(x2 - x1, 3) for x1, _, x2, _ in rects}
                extent = (min(r[1] for r in rects), max(r[3] for r in rects))
            else:
                centres = sorted((y1 + y2) / 2 for _, y1, _, y2 in rects)
                widths = {round(y2 - y1, 3) for _, y1, _, y2 in rects}
                extent = (min(r[0] for r in rects), max(r[2] for r in rects))
            rows.append((name, layer, "vertical" if vertical else "horizontal", len(rects),
                         ", ".join(um(value) for value in sorted(widths)), extent[0], extent[1], centres[0],
                         pitch_text(centres), centres))
    require(rows, f"{path}: no supply pins")
    return macro, rows


# SIGN-OFF REPORTS

def read_report(path):
    try:
        report = json.loads(Path(path).read_text(encoding="utf-8"))
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}") from None
    for key in ("name", "verdict", "release", "figures", "checks"):
        require(key in report, f"{path}: no '{key}'")
    return report


def figure(report, path, name):
    value = report["figures"].get(name)
    require(isinstance(value, (int, float)) and not isinstance(value, bool), f"{path}: no figure {name}")
    return float(value)


def item_text(report, path, check, item):
    for entry in report["checks"].get(check, {}).get("items", []):
        if entry.get("name") == item:
            return entry.get("text", "")
    raise InputError(f"{path}: check {check} has no item {item}")


def power_figures(report, path):
    total = item_text(report, path, "power", "total")
    match = re.fullmatch(r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)", total)
    require(match, f"{path}: unparsed power item '{total}'")
    power = figure(report, path, "power_mw")
    require(abs(float(match.group(1)) - power) <= 0.01 * power, f"{path}: power item '{total}' against {power} mW")
    drops = {}
    for net in ("VDD", "VSS"):
        text = item_text(report, path, "ir", f"drop/{net}")
        found = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", text)
        require(found, f"{path}: unparsed drop item '{text}'")
        drops[net] = (float(found.group(1)), float(found.group(2)), float(found.group(3)), found.group(4),
                      float(found.group(5)), float(found.group(6)))
    notes = report["checks"].get("ir", {}).get("notes", [])
    feeds = [note for note in notes if note.startswith("static")]
    require(feeds, f"{path}: the drop check names no supply feed")
    return {"power": power, "macros": figure(report, path, "macro_power_mw"),
            "leakage": figure(report, path, "leakage_power_mw"), "workload": match.group(2),
            "mode": match.group(3), "corner": match.group(4), "drops": drops, "feed": feeds[0],
            "ir_pct": figure(report, path, "ir_drop_pct"), "ir_mv": figure(report, path, "ir_drop_mv"),
            "verdict": report["verdict"], "release": report["release"]}


def sram_draws(run_dir, level, limits_path, macro_power):
    """Rows of (SRAM, count, Liberty mW each, added mW each), checked against the run's macro power."""
    table = run_dir / level / "power" / "instances.tsv"
    try:
        lines = table.read_text(encoding="utf-8").splitlines()
    except OSError as error:
        raise InputError(f"{table}: {error.strerror}") from None
    require(lines and lines[0].split("\t")[:2] == ["instance", "cell"] and "total_w" in lines[0].split("\t"),
            f"{table}: no instance, cell and total_w columns")
    total_column = lines[0].split("\t").index("total_w")
    liberty = defaultdict(list)
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        require(len(fields) > total_column, f"{table}:{number}: unparsed line")
        if fields[1].startswith("fakeram"):
            liberty[fields[1]].append(float(fields[total_column]) * 1000)
    try:
        limits = tomllib.loads(Path(limits_path).read_text(encoding="utf-8"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"{limits_path}: {error}") from None
    added = limits.get("power", {}).get("macro_mw", {})
    rows = [(cell, len(values), sum(values) / len(values), float(added.get(cell, 0.0)))
            for cell, values in sorted(liberty.items())]
    total = sum(count * (own + extra) for _, count, own, extra in rows)
    require(abs(total - macro_power) <= 0.01, f"{table} and {limits_path} give {total:.3f} mW of SRAMs, "
            f"the report's macro_power_mw {macro_power:.3f}: the limits are not the run's")
    return rows


# DEF

def read_components(path, names=None):
    """Yield (name, master, x, y, orientation) in DEF units, and return the units per um."""
    units = None
    inside = False
    statement = ""
    found = []
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    with handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            require(words[0] == "-" and len(words) >= 3, f"{path}: unparsed component '{' '.join(words)}'")
            name = words[1].replace("\\", "")
            if names is not None and not names(name):
                continue
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
            require(placed, f"{path}: component {name} is not placed")
            found.append((name, words[2], int(placed.group(1)), int(placed.group(2)), placed.group(3)))
        else:
            raise InputError(f"{path}: no COMPONENTS section")
    require(units, f"{path}: no UNITS DISTANCE MICRONS")
    return units, found


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        try:
            text = Path(path).read_text(encoding="utf-8")
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}") from None
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    require(sizes, "no cell sizes in the cell LEFs")
    return sizes


def cell_pins(lef_paths):
    """{master: {pin: direction}} of the cell LEFs."""
    pins = {}
    for path in lef_paths:
        try:
            text = Path(path).read_text(encoding="utf-8")
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}") from None
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            pins[match.group(1)] = {pin.group(1): pin.group(2) for pin in
                                    re.finditer(r"^\s*PIN (\S+)\n.*?DIRECTION (\w+) ;", match.group(2), re.M | re.S)}
    require(pins, "no cell pins in the cell LEFs")
    return pins


def spare_connections(path):
    """{instance: {pin: net}} of every spare instance in a DEF's NETS section."""
    found = defaultdict(dict)
    inside = False
    statement = ""
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    with handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            require(words[0] == "-" and len(words) >= 2, f"{path}: unparsed net '{' '.join(words[:6])}'")
            net = words[1].replace("\\", "")
            at = 2
            while at + 3 < len(words) and words[at] == "(":
                instance = words[at + 1].replace("\\", "")
                if instance.startswith("spare_"):
                    found[instance][words[at + 2]] = net
                at += 4
        else:
            raise InputError(f"{path}: no NETS section")
    return found


def spare_states(path, pins):
    """{spare: (group, kind, master, x, y, used)} of a DEF in um. A spare is used when an input is off a tie net."""
    units, cells = read_components(path, lambda name: bool(SPARE_CELL.match(name)))
    connections = spare_connections(path)
    states = {}
    for name, master, x, y, _ in cells:
        match = SPARE_CELL.match(name)
        require(master in pins, f"{path}: spare {name} is a {master}, which no cell LEF describes")
        inputs = [pin for pin, direction in pins[master].items() if direction == "INPUT"]
        require(inputs, f"{path}: spare {name} ({master}) has no input pin in the cell LEF")
        used = any(not TIE_NET.match(connections.get(name, {}).get(pin, "")) for pin in inputs)
        if match.group(4) is not None:
            group, kind = "ECO sites", re.sub(r"x\d.*$", "", master).lower()
        else:
            group, kind = f"spare_island_{match.group(1)}_{match.group(2)}", match.group(3)
        states[name] = (group, kind, master, x / units, y / units, used)
    require(states, f"{path}: no spare cell (no instance named spare_...)")
    return states


def read_masks(path):
    """[(mask, changed)] from scripts/gds_masks.py's report (its table of layer/datatype pairs, a mask
    changed where any of its pairs changed), or from a table of a layer and 'changed' or 'same' a line."""
    try:
        lines = Path(path).read_text(encoding="utf-8").splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    masks = []
    if lines and lines[0].startswith("Mask comparison of"):
        changed = {}
        remade = None
        for number, line in enumerate(lines, start=1):
            words = line.split()
            if words and re.fullmatch(r"\d+/\d+", words[0]):
                states = [index for index, word in enumerate(words) if word in MASK_STATES]
                require(len(states) == 1 and states[0] >= 4, f"{path}:{number}: unparsed line '{line}'")
                mask = words[states[0] - 3]
                changed[mask] = changed.get(mask, False) or words[states[0]] == "changed"
            elif line.startswith("masks remade:"):
                remade = sorted(words[2:]) if words[2:] != ["none"] else []
        require(changed, f"{path}: no layer")
        require(remade is not None, f"{path}: no 'masks remade' line")
        require(remade == sorted(mask for mask, state in changed.items() if state),
                f"{path}: the masks remade ({' '.join(remade)}) are not the changed rows' masks")
        return list(changed.items())
    for number, line in enumerate(lines, start=1):
        words = line.split()
        if not words or words[0].startswith("#") or (not masks and words[0].lower() == "layer"):
            continue
        states = [word for word in words[1:] if word in MASK_STATES]
        require(len(states) == 1, f"{path}:{number}: unparsed line '{line}' (a layer, then changed or same)")
        require(words[0] not in dict(masks), f"{path}:{number}: layer {words[0]} given twice")
        masks.append((words[0], states[0] == "changed"))
    require(masks, f"{path}: no layer")
    return masks


def read_metal_summary(path):
    """{'spares': [(name, master, x, y, purpose)], 'spares_used': n, ...} of a metal-only change's summary."""
    try:
        lines = Path(path).read_text(encoding="utf-8").splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    summary = {"spares": []}
    for number, line in enumerate(lines, start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "spare" and len(words) >= 5:
            try:
                summary["spares"].append((words[1], words[2], float(words[3]), float(words[4]), " ".join(words[5:])))
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line '{line}'") from None
        elif words[0] in ("spares_used", "nets_changed") and len(words) == 2 and words[1].isdigit():
            summary[words[0]] = int(words[1])
        elif words[0] in ("clock_leaf", "scan_link") and len(words) >= 2:
            summary[words[0]] = " ".join(words[1:])
        else:
            raise InputError(f"{path}:{number}: unparsed line '{line}'")
    require("spares_used" in summary, f"{path}: no spares_used line")
    require(summary["spares_used"] == len(summary["spares"]),
            f"{path}: spares_used {summary['spares_used']} against {len(summary['spares'])} spare lines")
    return summary


def read_chains(path):
    """{chain: (clock, flops)} of a scan chain report."""
    try:
        lines = Path(path).read_text(encoding="utf-8").splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    chains = {}
    for number, line in enumerate(lines, start=1):
        found = re.match(r"^chain (\d+) clock (\S+) flops (\d+)\b", line)
        if found:
            chains[int(found.group(1))] = (found.group(2), int(found.group(3)))
        elif re.match(r"^spliced chain (\d+) clock \S+ flop \S+ after \S+ before \S+ inversions \d+$", line):
            continue
        elif line.strip() and not line.startswith("scan_en drives "):
            raise InputError(f"{path}:{number}: unparsed line '{line}'")
    require(chains, f"{path}: no chain")
    return chains


def islands(def_path, cells, units, sizes):
    """Rows of (island, centre x, centre y, cell kinds) in um, in column and row order."""
    members = defaultdict(list)
    for name, master, x, y, orientation in cells:
        if not ISLAND.match(name):
            continue
        require(master in sizes, f"{def_path}: {name} is a {master}, which no cell LEF describes")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        column, row = map(int, ISLAND.match(name).groups())
        members[(column, row)].append((master, x / units, y / units, x / units + width, y / units + height))
    rows = []
    for (column, row), shapes in sorted(members.items()):
        x1 = min(shape[1] for shape in shapes)
        y1 = min(shape[2] for shape in shapes)
        x2 = max(shape[3] for shape in shapes)
        y2 = max(shape[4] for shape in shapes)
        kinds = Counter(shape[0] for shape in shapes)
        rows.append((f"spare_island_{column}_{row}", (x1 + x2) / 2, (y1 + y2) / 2,
                     ", ".join(f"{count} {master}" for master, count in sorted(kinds.items()))))
    return rows


# RST

def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(map(str, widths))}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def pin_table(rows):
    return table(["ports", "pins", "edge", "layer", "span (um)", "pitch (um)", f"buses of {WIDE_BUS} pins or more"],
                 [[f"``{row[0]}``", str(row[1]), row[2], row[3], f"{um(row[4])} to {um(row[5])}", row[6], row[7]]
                  for row in rows], [16, 6, 6, 6, 16, 16, 34])


def section_marks(name, body):
    return [f".. {name} begin", ""] + body + [f".. {name} end", ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--handoff", required=True, type=Path, help="hand-off folder, with a folder per revision")
    parser.add_argument("--revisions", nargs="+", default=["base", "eco"])
    parser.add_argument("--levels", nargs="+", default=["kvq_top", "kvq_lane", "kvq_ctrl"])
    parser.add_argument("--signoff", required=True, type=Path, help="folder of the sign-off run, a folder per level")
    parser.add_argument("--signoff-levels", nargs="+", required=True, help="levels of the run, base and ECO")
    parser.add_argument("--limits", required=True, type=Path, help="folder of the LEVEL.limits.toml files")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="REVISION:LEVEL=FILE",
                        help="final DEF of a level, for the spare-cell islands")
    parser.add_argument("--cell-lef", action="append", default=[], help="cell LEF, for the islands' sizes")
    parser.add_argument("--metal", metavar="REVISION:LEVEL=LAYOUT:BEFORE:CHAINS",
                        help="a revision made by a metal-only change of one level: its layout folder, the layout "
                             "folder that the change was made on, and the scan chain report of that layout")
    parser.add_argument("--run-name", required=True, help="name of the sign-off run, such as 'release 1.0'")
    parser.add_argument("--run-commit", required=True)
    parser.add_argument("--run-command", required=True)
    parser.add_argument("--output", required=True, type=Path)
    arguments = parser.parse_args()
    try:
        text = generate(arguments)
    except InputError as error:
        print(f"integration tables failed: {error}", file=sys.stderr)
        return 1
    arguments.output.write_text(text, encoding="utf-8")
    print(f"integration tables: {arguments.output}")
    return 0


def generate(arguments):
    run = f"{arguments.run_name}, ``{arguments.run_command}`` at {arguments.run_commit}"
    out = [f".. Generated by scripts/integration_tables.py (make integration-notes) from the hand-off of "
           f"{arguments.run_name} and the sign-off reports of {run}. Do not edit.", ""]

    # PINS AND SUPPLIES
    first = arguments.revisions[0]
    lefs = {(revision, level): arguments.handoff / revision / f"{level}.lef"
            for revision in arguments.revisions for level in arguments.levels}
    pins = {key: pin_groups(path) for key, path in lefs.items()}
    straps = {key: supply_straps(path) for key, path in lefs.items()}
    def strap_rows(revision, level):
        return [row[:9] for row in straps[(revision, level)][1]]

    same = [level for level in arguments.levels
            if all(pins[(revision, level)] == pins[(first, level)]
                   and strap_rows(revision, level) == strap_rows(first, level) for revision in arguments.revisions)]

    body = []
    for level in arguments.levels:
        macro, width, height, rows = pins[(first, level)]
        signal_pins = sum(row[1] for row in rows)
        body += [f"``{level}`` ({um(width)} x {um(height)} um, {signal_pins} signal pins), from "
                 f"``{first}/{level}.lef`` (SHA-256 {sha256(lefs[(first, level)])[:12]}). Spans run from the "
                 "south edge on the west and east edges and from the west edge on the south and north edges, "
                 "to the pin centres. Ports group by the name up to the first underscore; the pitch is the "
                 "commonest step between neighbouring pins of the group, with the least and largest in "
                 "brackets where they differ.", ""]
        body += pin_table(rows)
        for revision in arguments.revisions[1:]:
            if level in same:
                body += [f"The {revision} revision's ``{level}.lef`` gives the same pins and straps.", ""]
            else:
                body += [f"The {revision} revision's ``{level}.lef`` differs in its pins or straps; its own "
                         "tables follow.", ""]
                body += pin_table(pins[(revision, level)][3])
    out += section_marks("pins", body)

    body = []
    for level in arguments.levels:
        for revision in ([first] if level in same else arguments.revisions):
            macro, rows = straps[(revision, level)]
            body += [f"``{level}``, from ``{revision}/{level}.lef``. Positions are strap centres, x for "
                     "vertical straps and y for horizontal ones.", ""]
            body += table(["net", "layer", "straps", "width (um)", "extent (um)", "first at (um)", "pitch (um)"],
                          [[f"``{row[0]}``", row[1], f"{row[3]} {row[2]}", row[4], f"{um(row[5])} to {um(row[6])}",
                            um(row[7]), row[8]] for row in rows], [10, 8, 16, 10, 20, 14, 22])
            by_layer = defaultdict(dict)
            for row in rows:
                axis = "x" if row[2] == "vertical" else "y"
                if re.fullmatch(r"[\d.]+", row[8]):
                    body += [f"``{row[0]}`` on {row[1]}: {axis} = {um(row[7])} + {row[8]} k um, k = 0 to "
                             f"{row[3] - 1}.", ""]
                by_layer[row[1]][row[0]] = (axis, row[9])
            for layer, nets in sorted(by_layer.items()):
                if set(nets) == {"VDD", "VSS"} and len(nets["VDD"][1]) == len(nets["VSS"][1]):
                    axis = nets["VDD"][0]
                    gaps = {round(vss - vdd, 3) for vdd, vss in zip(nets["VDD"][1], nets["VSS"][1])}
                    if len(gaps) == 1:
                        gap = gaps.pop()
                        where = {("x", True): "east of", ("x", False): "west of", ("y", True): "above",
                                 ("y", False): "below"}[(axis, gap > 0)]
                        body += [f"On {layer} each ``VSS`` strap lies {um(abs(gap))} um {where} its ``VDD`` "
                                 "strap.", ""]
    out += section_marks("supplies", body)

    # CLOCK ARRIVALS
    body = []
    arrivals = {}
    for revision in arguments.revisions:
        for corner in ("ss", "tt", "ff"):
            path = arguments.handoff / revision / f"kvq_top_{corner}.latency"
            try:
                lines = path.read_text(encoding="utf-8").split("\n")
            except OSError as error:
                raise InputError(f"{path}: {error.strerror}") from None
            for line in filter(None, lines):
                words = line.split()
                require(len(words) == 2 and re.fullmatch(r"-?[\d.]+", words[1]), f"{path}: unparsed line '{line}'")
                arrivals[(revision, corner, words[0])] = float(words[1])
    clocks = sorted({key[2] for key in arrivals})
    rows = []
    for revision in arguments.revisions:
        for clock in clocks:
            rows.append([revision, f"``{clock}``"] + [f"{arrivals[(revision, corner, clock)]:.1f}"
                                                    for corner in ("ss", "tt", "ff")])
    body += table(["revision", "clock", "SS (ps)", "TT (ps)", "FF (ps)"], rows, [12, 12, 12, 12, 12])
    out += section_marks("clock arrivals", body)

    # POWER AND DROP
    body = [f"From the sign-off reports of {run}.", ""]
    rows = []
    srams = []
    corners = set()
    for level in arguments.signoff_levels:
        path = arguments.signoff / level / "report.json"
        report = read_report(path)
        require(report["name"] == level, f"{path}: the report is of {report['name']}, not {level}")
        power = power_figures(report, path)
        corners.add((power["corner"], power["mode"]))
        drops = "; ".join(f"``{net}`` {pct:.2f}% of at most {limit:g}% ({mv:.2f} mV)"
                          for net, (pct, limit, mv, *_rest) in power["drops"].items())
        feed = re.sub(r"^static, with ideal supplies: ", "", power["feed"])
        rows.append([f"``{level}``", f"``{power['workload']}``", f"{power['power']:.2f}", f"{power['macros']:.2f}",
                     f"{power['leakage']:.3f}", drops, feed,
                     power["verdict"] + (", release bars" if power["release"] else "")])
        limits = arguments.limits / f"{re.sub(r'_(eco|metal)$', '', level)}.limits.toml"
        if not level.startswith("kvq_top"):
            for cell, count, own, extra in sram_draws(arguments.signoff, level, limits, power["macros"]):
                srams.append([f"``{level}``", f"``{cell}``", str(count), f"{own:.2f}", f"{extra:.2f}",
                              f"{own + extra:.2f}"])
    require(len(corners) == 1, f"the reports time power at different corners or modes: {sorted(corners)}")
    corner, mode = corners.pop()
    body += [f"Power is at the {corner} corner in {mode} mode on the named bench run, and the static drop is "
             "judged at that power. The macro power of a partition is its SRAMs'; the top's is its partitions', "
             "each at the power of its own run.", ""]
    body += table(["level", "bench run", f"power at {corner} (mW)", "macros (mW)", "leakage (mW)",
                   "static drop, each net", "fed over", "verdict"], rows, [11, 12, 8, 8, 8, 25, 20, 8])
    body += ["Each SRAM draws its Liberty power on the workload and, on top of it, the figure that the level's "
             "sign-off limits add for each instance (``[power] macro_mw`` in signoff/LEVEL.limits.toml); "
             "together they make the report's macro power.", ""]
    body += table(["level", "SRAM", "instances", "Liberty (mW each)", "added (mW each)", "drawn (mW each)"],
                  srams, [14, 20, 10, 14, 14, 14])
    out += section_marks("power", body)

    # SPARE-CELL ISLANDS
    sizes = cell_sizes(arguments.cell_lef) if arguments.defs else {}
    body = []
    for entry in arguments.defs:
        match = re.fullmatch(r"([^:=]+):([^=]+)=(.+)", entry)
        require(match, f"--def {entry} is not REVISION:LEVEL=FILE")
        revision, level, path = match.groups()
        units, cells = read_components(path, lambda name: bool(ISLAND.match(name) or PARTITION.match(name)))
        rows = islands(path, cells, units, sizes)
        if rows:
            body += [f"``{level}`` of the {revision} revision, from its final DEF: {len(rows)} islands, centres "
                     f"in um from the level's origin.", ""]
            body += table(["island", "centre x", "centre y", "cells"],
                          [[f"``{name}``", um(x), um(y), kinds] for name, x, y, kinds in rows], [30, 12, 12, 46])
        else:
            body += [f"``{level}`` of the {revision} revision: its final DEF holds no spare-cell island "
                     "(no instance named ``spare_island_<column>_<row>_...``).", ""]
        origins = [(name, x / units, y / units, orientation) for name, _, x, y, orientation in cells
                   if PARTITION.match(name)]
        if origins:
            body += [f"In ``{level}``, a partition's positions move by its instance's origin: " +
                     ", ".join(f"``{name}`` at ({um(x)}, {um(y)}) {orientation}"
                               for name, x, y, orientation in sorted(origins)) + ".", ""]
    if not arguments.defs:
        body += ["No final DEF was given, so no island is listed.", ""]
    out += section_marks("islands", body)

    if arguments.metal:
        out += metal_sections(arguments)
    return "\n".join(out).rstrip() + "\n"


def metal_sections(arguments):
    """The masks, spare cells and scan chains of a revision made by a metal-only change."""
    match = re.fullmatch(r"([^:=]+):([^=]+)=([^:]+):([^:]+):(.+)", arguments.metal)
    require(match, f"--metal {arguments.metal} is not REVISION:LEVEL=LAYOUT:BEFORE:CHAINS")
    revision, level, layout, before, chains_before = match.groups()
    layout, before = Path(layout), Path(before)
    reports = layout / "reports"
    out = []

    # MASKS
    masks = read_masks(reports / "masks.rpt")
    changed = [layer for layer, remade in masks if remade]
    body = [f"``{level}`` of the {revision} revision against the layout it was changed on, from "
            f"``{reports / 'masks.rpt'}`` (SHA-256 {sha256(reports / 'masks.rpt')[:12]}): "
            f"{len(changed)} of {len(masks)} layers remade"
            + (f", {', '.join(changed)}." if changed else "."), ""]
    body += table(["layer", "mask"], [[layer, "remade" if remade else "same"] for layer, remade in masks], [20, 20])
    out += section_marks(f"{revision} masks", body)

    # SPARE CELLS
    require(arguments.cell_lef, "--metal needs the cell LEFs (--cell-lef), for the spares' input pins")
    pins = cell_pins(arguments.cell_lef)
    summary = read_metal_summary(reports / "metal_summary.rpt")
    after = spare_states(layout / "final.def", pins)
    earlier = spare_states(before / "final.def", pins)
    require(set(after) == set(earlier), f"{layout / 'final.def'} and {before / 'final.def'} hold different spares: "
            f"{sorted(set(after) ^ set(earlier))[:5]}")
    taken = {name for name, state in after.items() if state[5] and not earlier[name][5]}
    named = {entry[0] for entry in summary["spares"]}
    require(named == taken, f"{reports / 'metal_summary.rpt'} names the spares {sorted(named - taken)[:5]} that "
            f"{layout / 'final.def'} does not use anew, and leaves out {sorted(taken - named)[:5]}")
    freed = [name for name, state in after.items() if earlier[name][5] and not state[5]]
    require(not freed, f"{layout / 'final.def'} frees spares that the layout before used: {sorted(freed)[:5]}")
    groups = defaultdict(list)
    for name, state in after.items():
        groups[state[0]].append((name, *state[1:]))
    order = sorted(groups, key=lambda group: (group != "ECO sites",
                                              [int(n) for n in re.findall(r"\d+", group)]))
    rows = []
    for group in order:
        members = groups[group]
        xs = [member[3] for member in members]
        ys = [member[4] for member in members]
        now = [f"``{member[1]}`` (``{member[0]}``)" for member in sorted(members) if member[0] in taken]
        used_before = Counter(member[1] for member in members if earlier[member[0]][5])
        left = Counter(member[1] for member in members if not member[5])
        rows.append([f"``{group}``", f"{um((min(xs) + max(xs)) / 2)}, {um((min(ys) + max(ys)) / 2)}",
                     "; ".join(now) or "none",
                     ", ".join(f"{count} {kind}" for kind, count in sorted(used_before.items())) or "none",
                     ", ".join(f"{count} {kind}" for kind, count in sorted(left.items())) or "none",
                     str(sum(left.values()))])
    kinds = Counter(after[name][1] for name in taken)
    left_total = sum(1 for state in after.values() if not state[5])
    body = [f"``{level}`` of the {revision} revision took {len(taken)} spare cells"
            + (f" ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})" if taken else "")
            + f"; {left_total} of its {len(after)} spare cells remain free. From ``{reports / 'metal_summary.rpt'}`` "
            f"and the final DEFs of {layout} and of {before}, the layout it was changed on: a spare is used where "
            "an input is off its tie net. Positions are the spares' origins, in um from the partition's origin.", ""]
    body += table(["islands and ECO sites", "centre (um)", f"taken by the {revision} revision", "used before",
                   "free", "free cells"], rows, [16, 12, 30, 16, 18, 8])
    purposes = [f"``{name}`` ({master}): {purpose}" for name, master, _x, _y, purpose in summary["spares"] if purpose]
    if purposes:
        body += ["What each taken spare does: " + "; ".join(purposes) + ".", ""]
    out += section_marks(f"{revision} spares", body)

    # SCAN CHAINS
    old_chains = read_chains(chains_before)
    new_chains = read_chains(reports / "scan_chains.rpt")
    require(set(old_chains) == set(new_chains), f"{reports / 'scan_chains.rpt'} and {chains_before} hold different chains")
    flops = sum(1 for name in taken if after[name][1] == "flop" or after[name][2].startswith(("SDF", "DFF")))
    grown = sum(new_chains[chain][1] - old_chains[chain][1] for chain in new_chains)
    require(grown == flops, f"the chains grew by {grown} flops, and the change took {flops} spare flops")
    rows = [[str(chain), f"``{new_chains[chain][0]}``", f"{old_chains[chain][1]:,}", f"{new_chains[chain][1]:,}"]
            for chain in sorted(new_chains)]
    body = [f"Scan chains of ``{level}`` in the {revision} revision, from ``{reports / 'scan_chains.rpt'}``, against "
            f"``{chains_before}``. A spare flop that the change takes joins a chain, so the tester's pattern of "
            "that chain is longer by one bit for each.", ""]
    body += table(["chain", "clock", "flops before", f"flops in the {revision} revision"], rows, [10, 14, 16, 20])
    out += section_marks(f"{revision} chains", body)
    return out


if __name__ == "__main__":
    sys.exit(main())
