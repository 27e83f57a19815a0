#!/usr/bin/env python3

import argparse
import math
import os
import re
import struct
import subprocess
import sys
import zlib
from collections import defaultdict

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_lefs, read_settings  # noqa: E402

# SETTINGS
# The island settings of one level, printed by Tcl from the level's settings file.
ISLAND_DUMP = r"""
set ::env(PLATFORM_DIR) [lindex $argv 1]
if {![info exists ::env(RESULTS_DIR)]} {
  set ::env(RESULTS_DIR) [lindex $argv 2]
}
source [lindex $argv 0]
set level [lindex $argv 3]
foreach name {ISLAND_CELLS ISLAND_GRID ISLAND_REACH ISLAND_TIE_CELL} {
  if {![info exists $name]} {
    puts stderr "no $name"
    exit 1
  }
}
if {![dict exists $ISLAND_GRID $level]} {
  puts stderr "no grid for $level in ISLAND_GRID"
  exit 1
}
puts "REACH\t$ISLAND_REACH"
puts "TIE\t$ISLAND_TIE_CELL"
puts "GRID\t[dict get $ISLAND_GRID $level]"
foreach {kind master count} $ISLAND_CELLS {
  puts "CELL\t$kind\t$master\t$count"
}
"""

ISLAND_NAME = re.compile(r"^spare_island_(\d+)_(\d+)_(?:tie|([a-z0-9]+)_(\d+))$")
EMPTY_CELL = ("FILLER", "TAPCELL", "DECAP")
TIE_CELL = ("TIELO", "TIEHI")


def read_islands(path, platform, results_dir, level):
    run = subprocess.run(["tclsh", "/dev/stdin", path, platform, results_dir, level],
                         input=ISLAND_DUMP, capture_output=True, text=True)
    if run.returncode != 0:
        sys.exit(f"cannot read the island settings of {level} from {path}: {run.stderr.strip()}")
    settings = {"kinds": defaultdict(list)}
    for line in run.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "REACH":
            settings["reach"] = float(fields[1])
        elif fields[0] == "TIE":
            settings["tie"] = fields[1]
        elif fields[0] == "GRID":
            settings["grid"] = [float(v) for v in fields[1].split()]
        elif fields[0] == "CELL":
            settings["kinds"][fields[1]].append(fields[2])
    return settings


def function_of(master):
    """The cell's function, without drive strength and threshold flavour: NAND2x1_ASAP7_75t_R is NAND2."""
    return re.sub(r"x\d+(p\d+)?f?$", "", master.split("_")[0])


# LAYOUT

def centre(comp, masters):
    width, height = masters[comp["master"]]["size"]
    if comp["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return comp["x"] + width / 2, comp["y"] + height / 2


def nearest(points, targets, chunk=1024):
    """Distance from each point to the nearest target, and that target's index."""
    distances = numpy.empty(len(points))
    indices = numpy.empty(len(points), dtype=int)
    for start in range(0, len(points), chunk):
        block = points[start:start + chunk]
        squared = ((block[:, None, :] - targets[None, :, :]) ** 2).sum(axis=2)
        indices[start:start + chunk] = squared.argmin(axis=1)
        distances[start:start + chunk] = numpy.sqrt(squared.min(axis=1))
    return distances, indices


# CHECKS

def check(layout, masters, islands_settings, level):
    results = []
    components = layout["components"]
    pin_nets = {(inst, pin): net for net, members in layout["nets"].items() for inst, pin in members}

    unknown = sorted({comp["master"] for comp in components.values() if comp["master"] not in masters})
    if unknown:
        results.append((False, "lef", f"no LEF for {', '.join(unknown[:4])}"))
        return results

    def is_standard(name, comp):
        master = masters[comp["master"]]
        return master["class"] != "BLOCK" and not comp["master"].startswith(EMPTY_CELL)

    cells = {name: comp for name, comp in components.items() if is_standard(name, comp)}
    spares = {name: comp for name, comp in cells.items() if name.startswith("spare_")}
    logic = {name: comp for name, comp in cells.items() if name not in spares}
    unplaced = sorted(name for name, comp in cells.items() if not comp["placed"])
    if unplaced:
        results.append((False, "placement", f"{len(unplaced)} cells unplaced, such as {unplaced[0]}"))
        return results

    # ISLANDS
    island_cells = defaultdict(dict)
    ties = {}
    strays = []
    for name, comp in spares.items():
        match = ISLAND_NAME.match(name)
        if not name.startswith("spare_island_"):
            continue
        if not match:
            strays.append(name)
            continue
        key = (int(match.group(1)), int(match.group(2)))
        if match.group(3) is None:
            ties[key] = name
        else:
            island_cells[key][name] = match.group(3)
    faults = [f"{name} does not follow spare_island_COL_ROW_KIND_N" for name in strays[:3]]
    keys = sorted(set(island_cells) | set(ties))
    for key in keys:
        if key not in ties:
            faults.append(f"island {key[0]}_{key[1]} has no tie cell")
        elif not components[ties[key]]["master"].startswith(islands_settings["tie"].split("_")[0]):
            faults.append(f"{ties[key]} is a {components[ties[key]]['master']}")
        if key not in island_cells:
            faults.append(f"island {key[0]}_{key[1]} has a tie and no cell")
    if not keys:
        faults.append("no island")
    columns = sorted({key[0] for key in keys})
    rows = sorted({key[1] for key in keys})
    spread = 0.0
    for key, members in island_cells.items():
        points = [centre(components[name], masters) for name in list(members) + [ties.get(key, next(iter(members)))]]
        middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        spread = max(spread, max(math.dist(p, middle) for p in points))
    text = (f"{len(keys)} islands in {len(columns)} columns and {len(rows)} rows of the grid, "
            f"cells at most {spread:.1f} um from their island's centre")
    results.append((not faults, "islands", "; ".join(faults[:6]) if faults else text))

    # SPARES AND THEIR SHARE
    in_islands = sum(len(members) for members in island_cells.values()) + len(ties)
    share = 100.0 * len(spares) / max(1, len(cells))
    results.append((True, "spares", f"{len(spares)} spare cells ({in_islands} in islands with their ties, "
                    f"{len(spares) - in_islands} others), {share:.2f}% of {len(cells)} cells"))

    # KINDS
    wanted = islands_settings["kinds"]
    by_kind = defaultdict(list)
    faults = []
    for members in island_cells.values():
        for name, kind in members.items():
            master = components[name]["master"]
            if kind not in wanted:
                faults.append(f"{name} is of no kind in the settings")
            elif function_of(master) not in {function_of(m) for m in wanted[kind]}:
                faults.append(f"{name} is a {master}, not a {' or '.join(wanted[kind])}")
            else:
                by_kind[kind].append(name)
    missing = [kind for kind in wanted if not by_kind[kind]]
    if missing:
        faults.append("no island cell of " + ", ".join(missing))
    counts = []
    for kind in wanted:
        kinds_masters = sorted({components[name]["master"] for name in by_kind[kind]})
        counts.append(f"{kind} {len(by_kind[kind])} ({' '.join(kinds_masters)})")
    results.append((not faults, "kinds", "; ".join(faults[:6]) if faults else ", ".join(counts)))

    # REACH
    # From the centre of every cell of the level's logic to the centre of the nearest island cell,
    # of any kind and of each kind.
    reach = islands_settings["reach"]
    names = sorted(logic)
    points = numpy.array([centre(logic[name], masters) for name in names])
    faults = []
    farthest = {}
    groups = {"any": [name for members in island_cells.values() for name in members]}
    groups.update({kind: by_kind[kind] for kind in wanted})
    if len(points) == 0:
        faults.append("no logic cell to measure from")
    else:
        for kind, members in groups.items():
            if not members:
                faults.append(f"no {kind} cell within reach of any cell")
                continue
            targets = numpy.array([centre(components[name], masters) for name in members])
            distances, _ = nearest(points, targets)
            worst = int(distances.argmax())
            farthest[kind] = (float(distances[worst]), names[worst], points[worst])
            if distances[worst] > reach:
                beyond = int((distances > reach).sum())
                what = "any island cell" if kind == "any" else f"a {kind} cell"
                faults.append(f"{beyond} cells beyond {reach:g} um of {what}, the farthest {names[worst]} at "
                              f"({points[worst][0]:.1f}, {points[worst][1]:.1f}) {distances[worst]:.1f} um away")
    if faults:
        results.append((False, "reach", "; ".join(faults[:6])))
    else:
        distance, name, point = farthest["any"]
        worst_kind = max((kind for kind in farthest if kind != "any"), key=lambda kind: farthest[kind][0])
        results.append((True, "reach", f"{len(names)} cells within {distance:.1f} um of an island cell, the "
                        f"farthest {name} at ({point[0]:.1f}, {point[1]:.1f}); every kind within "
                        f"{farthest[worst_kind][0]:.1f} um ({worst_kind}); limit {reach:g} um"))

    # TIES
    # A spare that drives nothing has every input on a net that a tie cell drives, an island's cells
    # on their own island's tie. A spare that drives a load is in use and left out.
    faults = []
    used = 0
    checked = 0
    for name, comp in sorted(spares.items()):
        master = masters[comp["master"]]
        if comp["master"].startswith(TIE_CELL):
            continue
        outputs = [pin for pin, direction in master["pins"].items() if direction == "OUTPUT"]
        loads = [member for pin in outputs for member in layout["nets"].get(pin_nets.get((name, pin)), [])
                 if member != (name, pin)]
        if loads:
            used += 1
            continue
        checked += 1
        match = ISLAND_NAME.match(name)
        own_tie = ties.get((int(match.group(1)), int(match.group(2)))) if match else None
        for pin, direction in sorted(master["pins"].items()):
            if direction != "INPUT" or pin in ("VDD", "VSS"):
                continue
            net = pin_nets.get((name, pin))
            drivers = [inst for inst, inst_pin in layout["nets"].get(net, []) if inst in components
                       and components[inst]["master"].startswith(TIE_CELL)]
            if net is None:
                faults.append(f"{name}/{pin} open")
            elif not drivers:
                faults.append(f"{name}/{pin} on {net}, which no tie cell drives")
            elif own_tie is not None and drivers != [own_tie]:
                faults.append(f"{name}/{pin} tied by {', '.join(drivers)}, not its island's {own_tie}")
    for key, tie in ties.items():
        net = pin_nets.get((tie, "L")) or pin_nets.get((tie, "H"))
        others = [inst for inst, _ in layout["nets"].get(net, []) if inst != tie and inst not in island_cells[key]]
        if others:
            faults.append(f"{tie} also drives {others[0]}")
    text = f"{checked} unused spares with every input tied, {used} in use"
    results.append((not faults, "ties", f"{len(faults)} faults: " + ", ".join(faults[:6]) if faults else text))
    return results


# MAP
# A PNG of the level: logic cells grey, macros and partitions light blue, island cells red and the other spares blue.
def write_map(path, layout, masters, size_px):
    llx, lly, urx, ury = layout["die"]
    scale = size_px / max(urx - llx, ury - lly)
    width_px = int((urx - llx) * scale) + 1
    height_px = int((ury - lly) * scale) + 1
    image = bytearray([255]) * (width_px * height_px * 3)

    def box(x0, y0, x1, y1, colour, grow=0):
        a, b = int((x0 - llx) * scale) - grow, int((x1 - llx) * scale) + grow
        c, d = int((y0 - lly) * scale) - grow, int((y1 - lly) * scale) + grow
        for y in range(max(c, 0), min(d + 1, height_px)):
            row = (height_px - 1 - y) * width_px
            for x in range(max(a, 0), min(b + 1, width_px)):
                image[(row + x) * 3:(row + x) * 3 + 3] = colour

    layers = {"block": [], "logic": [], "spare": [], "island": []}
    for name, comp in layout["components"].items():
        master = masters.get(comp["master"])
        if master is None or not comp["placed"] or comp["master"].startswith(EMPTY_CELL):
            continue
        width, height = master["size"]
        rect = (comp["x"], comp["y"], comp["x"] + width, comp["y"] + height)
        if master["class"] == "BLOCK":
            layers["block"].append(rect)
        elif name.startswith("spare_island_"):
            layers["island"].append(rect)
        elif name.startswith("spare_"):
            layers["spare"].append(rect)
        else:
            layers["logic"].append(rect)
    colours = {"block": bytes((200, 220, 245)), "logic": bytes((170, 170, 170)),
               "spare": bytes((0, 60, 230)), "island": bytes((220, 0, 0))}
    for layer in ("block", "logic", "spare", "island"):
        for rect in layers[layer]:
            box(*rect, colours[layer], 0 if layer in ("block", "logic") else 1)
    rows = b"".join(b"\x00" + bytes(image[y * width_px * 3:(y + 1) * width_px * 3]) for y in range(height_px))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width_px, height_px, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(rows, 6)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Spare islands of a placed or routed DEF")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, help="the level's settings file")
    parser.add_argument("--lef", action="append", default=[], help="LEF file or folder of LEF files")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--map", help="also write a picture of the cells and spares as a PNG file")
    parser.add_argument("--map-size", type=int, default=1400, help="the picture's longer side in pixels")
    arguments = parser.parse_args()

    results_dir = os.path.dirname(os.path.abspath(arguments.def_file))
    settings = read_settings(arguments.settings, arguments.platform, results_dir)
    islands_settings = read_islands(arguments.settings, arguments.platform, results_dir, arguments.level)
    masters = read_lefs(arguments.lef + settings["lefs"])
    layout = read_def(arguments.def_file)

    if arguments.map:
        write_map(arguments.map, layout, masters, arguments.map_size)
    failed = 0
    for verdict, name, text in check(layout, masters, islands_settings, arguments.level):
        print(f"{'PASS' if verdict else 'FAIL'} {arguments.level} {name}: {text}")
        failed += not verdict
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
