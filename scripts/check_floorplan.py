#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import subprocess
import sys
from collections import defaultdict

# SETTINGS

SETTINGS_DUMP = r"""
set ::env(PLATFORM_DIR) [lindex $argv 1]
if {![info exists ::env(RESULTS_DIR)]} {
  set ::env(RESULTS_DIR) [lindex $argv 2]
}
source [lindex $argv 0]
foreach name [lsort [info vars]] {
  if {[regexp {^[A-Z][A-Z0-9_]*$} $name] && ![array exists $name]} {
    puts "VAR\t$name\t[set $name]"
  }
}
if {[info exists PIN_SIDES]} {
  foreach {side patterns} $PIN_SIDES {
    puts "SIDE\t$side\t[join $patterns { }]"
  }
}
if {[info exists SCAN_CHAINS]} {
  dict for {clock chains} $SCAN_CHAINS {
    puts "CHAIN\t$clock\t[join $chains { }]"
  }
}
if {[info exists ADDITIONAL_LEFS]} {
  foreach lef $ADDITIONAL_LEFS {
    puts "LEF\t$lef"
  }
}
"""


def read_settings(path, platform_dir, results_dir):
    """Evaluates the settings file in Tcl and returns its variables, pin sides and chains."""
    run = subprocess.run(["tclsh", "/dev/stdin", path, platform_dir, results_dir],
                         input=SETTINGS_DUMP, capture_output=True, text=True)
    if run.returncode != 0:
        sys.exit(f"cannot read {path}: {run.stderr.strip()}")
    settings = {"vars": {}, "sides": [], "chains": {}, "lefs": []}
    for line in run.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "VAR":
            settings["vars"][fields[1]] = fields[2]
        elif fields[0] == "SIDE":
            settings["sides"].append((fields[1], fields[2].split()))
        elif fields[0] == "CHAIN":
            settings["chains"][fields[1]] = [int(k) for k in fields[2].split()]
        elif fields[0] == "LEF":
            settings["lefs"].append(fields[1])
    return settings


# LEF

def read_lef(path, masters):
    """Adds each MACRO's class, size and pin directions to masters."""
    name = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None


def read_lefs(paths):
    masters = {}
    for path in paths:
        if os.path.isdir(path):
            for entry in sorted(os.listdir(path)):
                if entry.endswith(".lef"):
                    read_lef(os.path.join(path, entry), masters)
        elif os.path.exists(path):
            read_lef(path, masters)
    return masters


# DEF

def def_statements(text, section):
    """Yields the statements of one DEF section, each as a list of words."""
    match = re.search(rf"^{section}\b.*?;(.*?)^END {section}\b", text, re.S | re.M)
    if not match:
        return
    for statement in match.group(1).split(";"):
        words = statement.split()
        if words and words[0] == "-":
            yield words


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    layout = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "straps": []}
    layout["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    layout["die"] = [v / layout["dbu"] for v in die]

    for words in def_statements(text, "COMPONENTS"):
        entry = {"master": words[2], "placed": False}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                entry["x"] = float(words[index + 2]) / layout["dbu"]
                entry["y"] = float(words[index + 3]) / layout["dbu"]
                entry["orient"] = words[index + 5]
                entry["placed"] = True
        layout["components"][words[1]] = entry

    for words in def_statements(text, "PINS"):
        entry = {"net": None, "direction": None, "use": "SIGNAL", "x": None, "y": None}
        for index, word in enumerate(words):
            if word == "NET":
                entry["net"] = words[index + 1]
            elif word == "USE":
                entry["use"] = words[index + 1]
            elif word == "DIRECTION":
                entry["direction"] = words[index + 1]
            elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                entry["x"] = float(words[index + 2]) / layout["dbu"]
                entry["y"] = float(words[index + 3]) / layout["dbu"]
        if entry["use"] not in ("POWER", "GROUND"):
            layout["pins"][words[1]] = entry

    for words in def_statements(text, "NETS"):
        members = []
        index = 2
        while index < len(words) and words[index] == "(":
            members.append((words[index + 1], words[index + 2]))
            index += 4
        layout["nets"][words[1]] = members

    for words in def_statements(text, "BLOCKAGES"):
        if words[1] == "LAYER" and "RECT" in words:
            rect = words.index("RECT")
            coords = [float(words[rect + k]) / layout["dbu"] for k in (2, 3, 6, 7)]
            layout["blockages"].append((words[2], coords))

    for words in def_statements(text, "SPECIALNETS"):
        net = words[1]
        for match in re.finditer(r"(?:\+ ROUTED|NEW) (\S+) (\d+) [^()]*\( (\S+) (\S+) \) \( (\S+) (\S+) \)",
                                 " ".join(words)):
            layer, width = match.group(1), float(match.group(2)) / layout["dbu"]
            x0, y0 = float(match.group(3)), float(match.group(4))
            x1 = x0 if match.group(5) == "*" else float(match.group(5))
            y1 = y0 if match.group(6) == "*" else float(match.group(6))
            layout["straps"].append((net, layer, width, [v / layout["dbu"] for v in (x0, y0, x1, y1)]))
    return layout


# CHECKS

def union_area(rects):
    """Area of the union of rectangles, by cutting the plane at every edge."""
    xs = sorted({v for r in rects for v in (r[0], r[2])})
    ys = sorted({v for r in rects for v in (r[1], r[3])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(r[0] <= x0 and x1 <= r[2] and r[1] <= y0 and y1 <= r[3] for r in rects):
                area += (x1 - x0) * (y1 - y0)
    return area


def macro_names(layout, masters):
    return [name for name, comp in layout["components"].items()
            if masters.get(comp["master"], {}).get("class") == "BLOCK"]


def check_utilization(layout, masters, settings):
    values = settings["vars"]
    if "CORE_UTILIZATION" not in values:
        return None, "no utilization target at this level"
    target = float(values["CORE_UTILIZATION"])
    tolerance = float(values["UTILIZATION_TOLERANCE"])
    margin = float(values["CORE_MARGIN"])
    halo = float(values["MACRO_PLACE_HALO"])
    llx, lly, urx, ury = layout["die"]
    core = (llx + margin, lly + margin, urx - margin, ury - margin)
    cell_area = 0.0
    island_area = 0.0
    blocked = []
    for name, comp in layout["components"].items():
        master = masters.get(comp["master"])
        if master is None:
            return False, f"no LEF for {comp['master']}"
        width, height = master["size"]
        if master["class"] == "BLOCK":
            blocked.append((max(core[0], comp["x"] - halo), max(core[1], comp["y"] - halo),
                            min(core[2], comp["x"] + width + halo), min(core[3], comp["y"] + height + halo)))
        elif name.startswith("spare_island_"):
            # Spare islands are laid over the finished floorplan on a grid, whatever the logic's size.
            island_area += width * height
        else:
            cell_area += width * height
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(blocked)
    utilization = 100.0 * cell_area / free
    text = f"{utilization:.2f}% against {target:g}% +- {tolerance:g}"
    if island_area:
        text += f", spare islands {100.0 * island_area / free:.2f}% more"
    return abs(utilization - target) <= tolerance, text


def check_channels(layout, masters, settings):
    values = settings["vars"]
    if "PARTITION_ORDER" not in values:
        return None, "no partitions at this level"
    limit = float(values["CHANNEL_MAX_WIDTH"])
    partitions = [name for name, comp in layout["components"].items()
                  if comp["master"] in values["PARTITION_ORDER"].split()]
    if not partitions:
        return False, "no partition placed"
    boxes = []
    for name in partitions:
        comp = layout["components"][name]
        width, height = masters[comp["master"]]["size"]
        boxes.append((comp["x"], comp["y"], comp["x"] + width, comp["y"] + height, name))
    boxes.sort()
    faults = []
    for left, right in zip(boxes, boxes[1:]):
        gap = right[0] - left[2]
        if gap < 0 or gap > limit + 1e-6:
            faults.append(f"{left[4]} to {right[4]} {gap:.3f} um")
    bus_channel = min(box[1] for box in boxes) - layout["die"][1]
    if bus_channel > limit + 1e-6:
        faults.append(f"bus channel {bus_channel:.3f} um")
    widest = max([right[0] - left[2] for left, right in zip(boxes, boxes[1:])] + [bus_channel])
    if faults:
        return False, "; ".join(faults) + f" (limit {limit:g} um)"
    return True, f"widest {widest:.3f} um, limit {limit:g} um"


def check_slvt(layout, masters, settings):
    limit = float(settings["vars"]["SLVT_MAX_SHARE"])
    # Fill and tap cells carry no logic, so they count on neither side.
    cells = [comp["master"] for comp in layout["components"].values()
             if masters.get(comp["master"], {}).get("class") != "BLOCK"
             and not comp["master"].startswith(("FILLER", "TAPCELL", "DECAP"))]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / max(1, len(cells))
    return share <= limit, f"{slvt} of {len(cells)} cells, {share:.1f}% against {limit:g}%"


def pin_side(pin, die):
    llx, lly, urx, ury = die
    distances = {"left": pin["x"] - llx, "right": urx - pin["x"], "bottom": pin["y"] - lly, "top": ury - pin["y"]}
    return min(distances, key=distances.get)


def check_pins(layout, masters, settings):
    faults = []
    assigned = set()
    for side, patterns in settings["sides"]:
        for name, pin in layout["pins"].items():
            if pin["direction"] is None or not any(fnmatch.fnmatchcase(name, p) for p in patterns):
                continue
            assigned.add(name)
            if pin["x"] is None:
                faults.append(f"{name} unplaced")
            elif pin_side(pin, layout["die"]) != side:
                faults.append(f"{name} on {pin_side(pin, layout['die'])}, not {side}")
    llx, lly, urx, ury = layout["die"]
    for name in settings["vars"].get("CLOCK_PINS", "").split():
        assigned.add(name)
        pin = layout["pins"].get(name)
        if pin is None or pin["x"] is None:
            faults.append(f"{name} missing")
        elif pin_side(pin, layout["die"]) != "bottom" or abs(pin["x"] - (llx + urx) / 2) > 0.05 * (urx - llx):
            faults.append(f"{name} not at the centre of the south edge")
    for name, pin in layout["pins"].items():
        if pin["direction"] is not None and name not in assigned:
            faults.append(f"{name} has no side")
    if faults:
        return False, f"{len(faults)} faults: " + ", ".join(faults[:6])
    return True, f"{len(assigned)} ports on their edges"


def check_macros(layout, masters, settings):
    faults = []
    names = macro_names(layout, masters)
    for name in names:
        comp = layout["components"][name]
        if not comp["placed"]:
            faults.append(f"{name} unplaced")
        elif comp["orient"] not in ("N", "FN"):
            faults.append(f"{name} {comp['orient']}")
    if faults:
        return False, "not R0 or MY: " + ", ".join(faults)
    return True, f"{len(names)} macros in R0 or MY"


def check_bands(layout, masters, settings):
    values = settings["vars"]
    if values.get("RESERVE_M6_BANDS") != "1":
        return None, "no reserved bands at this level"
    share = float(values["M6_BAND_SHARE"])
    widest_allowed = float(values["M6_BAND_MAX_WIDTH"])
    llx, lly, urx, ury = layout["die"]
    bands = sorted(rect for layer, rect in layout["blockages"] if layer == "M6")
    if not bands:
        return False, "no M6 band"
    faults = []
    for rect in bands:
        if rect[3] - rect[1] > widest_allowed + 1e-6:
            faults.append(f"band at {rect[1]:.2f} is {rect[3] - rect[1]:.2f} um")
        if rect[0] > llx + 1e-6 or rect[2] < urx - 1e-6:
            faults.append(f"band at {rect[1]:.2f} does not cross the partition")
    total = sum(rect[3] - rect[1] for rect in bands)
    if abs(total - share * (ury - lly)) > 0.01 * (ury - lly):
        faults.append(f"bands total {total:.2f} um of {ury - lly:.2f}")
    straps = []
    for net, layer, width, (x0, y0, x1, y1) in layout["straps"]:
        if layer == "M6" and y0 == y1:
            straps.append((net, y0 - width / 2, y0 + width / 2))
    for rect in bands:
        for net, bottom, top in straps:
            if bottom < rect[3] and top > rect[1]:
                faults.append(f"{net} strap in band at {rect[1]:.2f}")
        for net in ("VDD", "VSS"):
            below = [s for s in straps if s[0] == net and s[2] <= rect[1]]
            above = [s for s in straps if s[0] == net and s[1] >= rect[3]]
            if not below or not above:
                faults.append(f"band at {rect[1]:.2f} lacks a {net} strap on one side")
    if faults:
        return False, "; ".join(faults[:6])
    return True, f"{len(bands)} bands, widest {max(r[3] - r[1] for r in bands):.2f} um, total {total:.2f} um"


def driver_of(net, layout, masters):
    for inst, pin in layout["nets"].get(net, []):
        if inst == "PIN":
            if layout["pins"].get(pin, {}).get("direction") == "INPUT":
                return ("PIN", pin)
            continue
        master = masters.get(layout["components"].get(inst, {}).get("master"), {})
        if master.get("pins", {}).get(pin) == "OUTPUT":
            return (inst, pin)
    return None


def net_of(inst, pin, layout):
    return layout["pin_nets"].get((inst, pin))


def clock_of(inst, layout, masters):
    """The port that clocks a flop, traced back through buffers, inverters and clock gates."""
    net = net_of(inst, "CLK", layout)
    for _ in range(64):
        driver = driver_of(net, layout, masters) if net else None
        if driver is None:
            return None
        if driver[0] == "PIN":
            return driver[1]
        master = layout["components"][driver[0]]["master"]
        inputs = [p for p, d in masters[master]["pins"].items() if d == "INPUT"]
        if "CLK" in inputs:
            net = net_of(driver[0], "CLK", layout)
        elif len(inputs) == 1:
            net = net_of(driver[0], inputs[0], layout)
        else:
            return None
    return None


def successors(net, layout, masters):
    """Scan inputs and scan outputs that a net reaches, through buffers and inverters."""
    found = []
    frontier = [net]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in layout["nets"].get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append(pin)
                continue
            master_name = layout["components"][inst]["master"]
            if master_name.startswith("SDFH"):
                if pin == "SI":
                    found.append(inst)
                continue
            directions = masters.get(master_name, {}).get("pins", {})
            inputs = [p for p, d in directions.items() if d == "INPUT"]
            outputs = [p for p, d in directions.items() if d == "OUTPUT"]
            if inputs == [pin] and len(outputs) == 1:
                frontier.append(net_of(inst, outputs[0], layout))
    return found


def check_chains(layout, masters, settings):
    # Spare flops stand tied off, outside every chain, until a metal-only change splices one into a chain;
    # a chain may then take it, and must give it the chain's clock as any other flop.
    scan_flops = set(name for name, comp in layout["components"].items() if comp["master"].startswith("SDFH"))
    flops = set(name for name in scan_flops if not name.startswith("spare_"))
    if not flops:
        return None, "no scan flops"
    layout["pin_nets"] = {(inst, pin): net for net, members in layout["nets"].items() for inst, pin in members}
    if not any(net_of(flop, "SI", layout) for flop in flops):
        return None, "chains not stitched yet"
    sync_first = settings["vars"].get("SYNC_FIRST_STAGE", "")
    faults = []
    on_chain = set()
    for clock, chains in settings["chains"].items():
        for chain in chains:
            members = []
            ends = successors(layout["pins"].get(f"scan_in[{chain}]", {}).get("net"), layout, masters)
            while True:
                if ends == [f"scan_out[{chain}]"]:
                    break
                if len(ends) != 1 or ends[0] not in scan_flops:
                    faults.append(f"chain {chain} breaks after {len(members)} flops")
                    break
                if ends[0] in on_chain or ends[0] in members:
                    faults.append(f"chain {chain} reaches {ends[0]} twice")
                    break
                members.append(ends[0])
                ends = successors(net_of(ends[0], "QN", layout), layout, masters)
            if not members:
                faults.append(f"chain {chain} is empty")
                continue
            on_chain.update(members)
            clocks = {clock_of(flop, layout, masters) for flop in members}
            if clocks != {clock}:
                faults.append(f"chain {chain} mixes clocks {sorted(str(c) for c in clocks)}")
            if sync_first and fnmatch.fnmatchcase(members[-1].replace("\\", ""), sync_first):
                faults.append(f"chain {chain} ends on the synchronizer stage {members[-1]}")
    missing = sorted(flops - on_chain)
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    if faults:
        return False, "; ".join(faults[:6])
    spliced = sorted(on_chain - flops)
    text = f"{len(on_chain)} flops on {sum(len(c) for c in settings['chains'].values())} chains"
    if spliced:
        text += f", {len(spliced)} of them spare flops ({', '.join(spliced[:3])}{', ...' if len(spliced) > 3 else ''})"
    return True, text


CHECKS = {
    "utilization": check_utilization,
    "channels": check_channels,
    "slvt": check_slvt,
    "pins": check_pins,
    "macros": check_macros,
    "bands": check_bands,
    "chains": check_chains,
}


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan checks of a placed DEF")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF file or folder of LEF files")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--checks", default=",".join(CHECKS), help="comma-separated checks to run")
    arguments = parser.parse_args()
    chosen = arguments.checks.split(",")
    unknown = [name for name in chosen if name not in CHECKS]
    if unknown:
        parser.error("unknown checks: " + ", ".join(unknown))

    results_dir = os.path.dirname(os.path.abspath(arguments.def_file))
    settings = read_settings(arguments.settings, arguments.platform, results_dir)
    masters = read_lefs(arguments.lef + settings["lefs"])
    layout = read_def(arguments.def_file)

    failed = 0
    for name in chosen:
        check = CHECKS[name]
        verdict, text = check(layout, masters, settings)
        label = {True: "PASS", False: "FAIL", None: "SKIP"}[verdict]
        print(f"{label} {arguments.level} {name}: {text}")
        failed += verdict is False
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
