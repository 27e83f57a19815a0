#!/usr/bin/env python3
"""DEF steps of the metal-only change (flow/eco_metal.tcl, flow/metal_route.tcl).

hold:   writes the routing session's DEF. Every net that the change leaves alone becomes a special net whose
        wires are the same rectangles as special wiring, so that the router sees them as fixed and cannot move
        them; only the changed nets stay regular, without wires. Fails if a changed net had wires or vias on a
        held layer in the starting DEF, since routing it again whole would change that layer.
splice: writes the final DEF: the edited DEF with the changed nets' routing taken from the routing session.
rename: writes a copy of a netlist with the registers that the change built from spares named as synthesis
        names the patched RTL's registers, for the equivalence proof.
"""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"metal_def: {message}")


def plain(name):
    return name.replace("\\", "")


def lef_widths(path):
    widths = {}
    layer = None
    units = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "DATABASE" and len(words) >= 3 and words[1] == "MICRONS":
            units = int(words[2])
        elif words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "WIDTH" and layer is not None and layer not in widths:
            widths[layer] = float(words[1])
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
    if units is None:
        fail(f"no database units in {path}")
    return widths, units


class Def:
    """A DEF split into the text before SPECIALNETS, the special nets, the text between, the nets and the end."""

    def __init__(self, path):
        self.lines = open(path).read().split("\n")
        self.index = {}
        for number, line in enumerate(self.lines):
            for key in ("SPECIALNETS", "END SPECIALNETS", "NETS", "END NETS", "UNITS DISTANCE MICRONS",
                        "NONDEFAULTRULES", "END NONDEFAULTRULES"):
                if line.startswith(key + " ") or line == key:
                    self.index.setdefault(key, number)
        for key in ("SPECIALNETS", "END SPECIALNETS", "NETS", "END NETS", "UNITS DISTANCE MICRONS"):
            if key not in self.index:
                fail(f"{path} has no {key} section")
        self.units = int(self.lines[self.index["UNITS DISTANCE MICRONS"]].split()[3])

    def statements(self, start_key, end_key):
        """The statements of a section, each as (name, text)."""
        body = self.lines[self.index[start_key] + 1:self.index[end_key]]
        statements = []
        current = []
        for line in body:
            if line.lstrip().startswith("- ") and current:
                fail(f"a statement in {start_key} does not end with ';' before {line.strip()[:60]}")
            current.append(line)
            if line.rstrip().endswith(";"):
                text = "\n".join(current)
                name = text.split()[1]
                statements.append((name, text))
                current = []
        if current:
            fail(f"the last statement in {start_key} does not end with ';'")
        return statements

    def rules(self):
        """Width of each layer in every nondefault rule, in database units."""
        rules = {}
        if "NONDEFAULTRULES" not in self.index:
            return rules
        rule = None
        for line in self.lines[self.index["NONDEFAULTRULES"] + 1:self.index["END NONDEFAULTRULES"]]:
            words = line.split()
            if len(words) >= 2 and words[0] == "-":
                rule = words[1]
                rules[rule] = {}
            elif len(words) >= 5 and words[0] == "+" and words[1] == "LAYER" and words[3] == "WIDTH":
                rules[rule][words[2]] = int(words[4])
        return rules


TOKEN = re.compile(r"\(|\)|;|[^\s();]+")


def split_statement(text):
    """Name, connection text and the list of '+' clauses of a net statement."""
    tokens = TOKEN.findall(text)
    if tokens[0] != "-":
        fail(f"statement does not start with '-': {text[:60]}")
    name = tokens[1]
    position = 2
    connections = []
    while position < len(tokens) and tokens[position] == "(":
        end = tokens.index(")", position)
        connections.append(tokens[position:end + 1])
        position = end + 1
    clauses = []
    while position < len(tokens) and tokens[position] != ";":
        if tokens[position] != "+":
            fail(f"net {name}: '+' expected, found {tokens[position]}")
        end = position + 1
        while end < len(tokens) and tokens[end] not in ("+", ";"):
            end += 1
        clauses.append(tokens[position + 1:end])
        position = end
    return name, connections, clauses


def parse_point(tokens, position, previous):
    if tokens[position] != "(":
        fail(f"point expected at {' '.join(tokens[position:position + 4])}")
    end = tokens.index(")", position)
    values = tokens[position + 1:end]
    if len(values) not in (2, 3):
        fail(f"point of {len(values)} values: {' '.join(values)}")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = None if len(values) == 2 else int(values[2])
    return (x, y, extension), end + 1


def wiring_shapes(net, tokens, widths, rule):
    """Rectangles and vias of one regular wiring clause: [('rect', layer, x1, y1, x2, y2)], [('via', layer, x, y, name)]."""
    shapes = []
    position = 0
    while position < len(tokens):
        if tokens[position] == "NEW":
            position += 1
        layer = tokens[position]
        position += 1
        width = rule.get(layer, widths.get(layer)) if rule else widths.get(layer)
        if width is None:
            fail(f"net {net}: no width for layer {layer}")
        while position < len(tokens) and tokens[position] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            if tokens[position] == "TAPER":
                width = widths[layer]
                position += 1
            elif tokens[position] == "TAPERRULE":
                fail(f"net {net}: TAPERRULE is not handled")
            else:
                position += 2
        previous = None
        last = (0, 0, None)
        while position < len(tokens) and tokens[position] != "NEW":
            word = tokens[position]
            if word == "(":
                point, position = parse_point(tokens, position, last)
                if previous is not None:
                    shapes.append(("segment", layer, previous, point, width))
                previous = point
                last = point
            elif word == "RECT":
                if previous is None:
                    fail(f"net {net}: RECT without a point")
                end = tokens.index(")", position)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[position + 2:end])
                x, y = previous[0], previous[1]
                shapes.append(("rect", layer, x + dx1, y + dy1, x + dx2, y + dy2))
                position = end + 1
                previous = None
            elif word == "VIRTUAL":
                point, position = parse_point(tokens, position + 1, last)
                previous = point
                last = point
            elif word == "MASK":
                position += 2
            elif re.match(r"^[A-Za-z]", word):
                if previous is None:
                    fail(f"net {net}: via {word} without a point")
                orient = None
                if position + 1 < len(tokens) and tokens[position + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    orient = tokens[position + 1]
                    position += 1
                shapes.append(("via", layer, previous[0], previous[1], word, orient))
                position += 1
                if position < len(tokens) and tokens[position] == "(":
                    fail(f"net {net}: a point follows via {word} in one statement")
                previous = None
            else:
                fail(f"net {net}: unexpected word {word} in its wiring")
    return shapes


def special_wiring(net, shapes):
    """Special wiring text of the same rectangles and vias."""
    lines = []
    for shape in shapes:
        if shape[0] == "segment":
            _, layer, start, end, width = shape
            half_start = width // 2 if start[2] is None else start[2]
            half_end = width // 2 if end[2] is None else end[2]
            if width % 2:
                fail(f"net {net}: odd width {width} on {layer}")
            (x1, y1), (x2, y2) = start[:2], end[:2]
            if y1 == y2:
                if x1 > x2:
                    (x1, half_start), (x2, half_end) = (x2, half_end), (x1, half_start)
                lines.append(f"{layer} {width} ( {x1 - half_start} {y1} ) ( {x2 + half_end} {y2} )")
            elif x1 == x2:
                if y1 > y2:
                    (y1, half_start), (y2, half_end) = (y2, half_end), (y1, half_start)
                lines.append(f"{layer} {width} ( {x1} {y1 - half_start} ) ( {x2} {y2 + half_end} )")
            else:
                fail(f"net {net}: diagonal segment on {layer}")
        elif shape[0] == "rect":
            _, layer, x1, y1, x2, y2 = shape
            x1, x2 = sorted((x1, x2))
            y1, y2 = sorted((y1, y2))
            if (y1 + y2) % 2 == 0:
                lines.append(f"{layer} {y2 - y1} ( {x1} {(y1 + y2) // 2} ) ( {x2} {(y1 + y2) // 2} )")
            elif (x1 + x2) % 2 == 0:
                lines.append(f"{layer} {x2 - x1} ( {(x1 + x2) // 2} {y1} ) ( {(x1 + x2) // 2} {y2} )")
            else:
                fail(f"net {net}: patch on {layer} with no even side about a whole centre")
        else:
            _, layer, x, y, name, orient = shape
            lines.append(f"{layer} 0 ( {x} {y} ) {name}" + (f" {orient}" if orient else ""))
    return lines


def held_layers_used(net, shapes, held):
    used = set()
    for shape in shapes:
        if shape[0] in ("segment", "rect") and shape[1] in held:
            used.add(shape[1])
        if shape[0] == "via":
            used.add(shape[4])
    return used


def via_layers(path_def, lef_paths):
    """Cut layer of every via named in the DEF's VIAS section or in the LEF files."""
    cuts = {}
    for path in lef_paths:
        via = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                via = words[1]
            elif via and len(words) >= 2 and words[0] == "LAYER" and words[1].startswith("V"):
                cuts.setdefault(via, words[1].rstrip(";"))
            elif via and len(words) == 2 and words[0] == "END" and words[1] == via:
                via = None
    text = open(path_def).read()
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if section:
        for match in re.finditer(r"-\s+(\S+)(.*?);", section.group(1), re.S):
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", match.group(2))
            rect = re.search(r"\+ RECT (V\d)", match.group(2))
            if layers:
                cuts[match.group(1)] = layers.group(2)
            elif rect:
                cuts[match.group(1)] = rect.group(1)
    return cuts


def hold(args):
    widths_um, lef_units = lef_widths(args.tech_lef)
    edited = Def(args.edited)
    widths = {layer: round(width * edited.units) for layer, width in widths_um.items()}
    rules = edited.rules()
    changed = {plain(line.strip()) for line in open(args.changed) if line.strip()}
    held = set(args.held.split(","))
    cuts = via_layers(args.start, [args.tech_lef])

    # Changed nets must have had no wire or via on a held layer
    start = Def(args.start)
    found = set()
    for name, text in start.statements("NETS", "END NETS"):
        if plain(name) not in changed:
            continue
        found.add(plain(name))
        _, _, clauses = split_statement(text)
        rule = {}
        for clause in clauses:
            if clause[0] == "NONDEFAULTRULE":
                rule = rules.get(clause[1], {})
        for clause in clauses:
            if clause[0] in ("ROUTED", "FIXED", "COVER"):
                shapes = wiring_shapes(name, clause[1:], widths, rule)
                unknown = [shape[4] for shape in shapes if shape[0] == "via" and shape[4] not in cuts]
                if unknown:
                    fail(f"net {name}: via {unknown[0]} of no known cut layer")
                layers = {shape[1] for shape in shapes if shape[0] != "via"} & held
                layers |= {cuts[shape[4]] for shape in shapes if shape[0] == "via"} & held
                if layers:
                    fail(f"changed net {name} has wires or vias on held layer(s) {', '.join(sorted(layers))} in {args.start}")
    new_nets = changed - found

    # Nets of the routing session
    specials = edited.statements("SPECIALNETS", "END SPECIALNETS")
    regular = []
    converted = []
    nets = edited.statements("NETS", "END NETS")
    for name, text in nets:
        if plain(name) in changed:
            regular.append(text)
            continue
        net, connections, clauses = split_statement(text)
        rule = {}
        for clause in clauses:
            if clause[0] == "NONDEFAULTRULE":
                rule = rules.get(clause[1], {})
        header = f"    - {net} " + " ".join(" ".join(connection) for connection in connections)
        kept = []
        wiring = []
        for clause in clauses:
            if clause[0] in ("ROUTED", "FIXED", "COVER"):
                wiring.extend(special_wiring(net, wiring_shapes(net, clause[1:], widths, rule)))
            elif clause[0] == "USE":
                kept.append("+ " + " ".join(clause))
            elif clause[0] in ("NONDEFAULTRULE", "SOURCE", "WEIGHT"):
                continue
            else:
                fail(f"net {net}: clause {clause[0]} is not handled")
        body = header + " " + " ".join(kept)
        if wiring:
            body += "\n      + ROUTED " + "\n      NEW ".join(wiring)
        converted.append(body + " ;")
    missing = changed - {plain(name) for name, _ in nets}
    if missing:
        fail(f"changed nets not in {args.edited}: {', '.join(sorted(missing))}")

    lines = edited.lines
    out = lines[:edited.index["SPECIALNETS"]]
    out.append(f"SPECIALNETS {len(specials) + len(converted)} ;")
    out.extend(text for _, text in specials)
    out.extend(converted)
    out.extend(lines[edited.index["END SPECIALNETS"]:edited.index["NETS"]])
    out.append(f"NETS {len(regular)} ;")
    out.extend(regular)
    out.extend(lines[edited.index["END NETS"]:])
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"metal_def hold: {len(converted)} nets held as special wiring, {len(regular)} changed nets "
          f"({len(new_nets)} new) left to route; no changed net had a wire on {', '.join(sorted(held))}")


def splice(args):
    edited = Def(args.edited)
    routed = Def(args.routed)
    changed = {plain(line.strip()) for line in open(args.changed) if line.strip()}
    routing = {plain(name): text for name, text in routed.statements("NETS", "END NETS")}
    if set(routing) != changed:
        fail(f"the routing session's nets differ from the changed nets: "
             f"{', '.join(sorted(set(routing) ^ changed))}")
    for name, text in routing.items():
        _, connections, clauses = split_statement(text)
        if len(connections) > 1 and not any(clause[0] == "ROUTED" for clause in clauses):
            fail(f"changed net {name} has {len(connections)} pins and no routing")
    out = edited.lines[:edited.index["NETS"] + 1]
    replaced = 0
    for name, text in edited.statements("NETS", "END NETS"):
        if plain(name) in routing:
            out.append(routing[plain(name)])
            replaced += 1
        else:
            out.append(text)
    out.extend(edited.lines[edited.index["END NETS"]:])
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"metal_def splice: routing of {replaced} changed nets taken into {args.out}")


def rename(args):
    """A copy of a netlist with registers named as the map file says (instance, new name, a pair a line)."""
    pairs = [line.split() for line in open(args.map) if line.strip() and not line.startswith("#")]
    text = open(args.netlist).read()
    for old, new in pairs:
        pattern = re.compile(r"(?<=\s)" + re.escape(("\\" if re.search(r"[^\w]", old) else "") + old) + r"(?=\s)")
        replacement = ("\\" if re.search(r"[^\w]", new) else "") + new
        text, count = pattern.subn(lambda match: replacement, text)
        if count != 1:
            fail(f"{old} stands {count} times in {args.netlist}, once expected")
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"metal_def rename: {len(pairs)} registers renamed into {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold")
    command.add_argument("--edited", required=True, help="DEF after the edits, changed nets without wires")
    command.add_argument("--start", required=True, help="DEF of the starting layout")
    command.add_argument("--changed", required=True, help="names of the changed nets, one a line")
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--held", required=True, help="held layers, comma-separated (V4,M5,V5,M6)")
    command.add_argument("--out", required=True)
    command = commands.add_parser("splice")
    command.add_argument("--edited", required=True)
    command.add_argument("--routed", required=True, help="DEF written by the routing session")
    command.add_argument("--changed", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("rename")
    command.add_argument("--netlist", required=True)
    command.add_argument("--map", required=True)
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    {"hold": hold, "splice": splice, "rename": rename}[args.command](args)


if __name__ == "__main__":
    main()
