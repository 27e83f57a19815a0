#!/usr/bin/env python3
"""Layer by layer comparison of two GDS files of one level.

Both files are flattened from their top cell. Each layer/datatype pair of either file is named from the
kit's layer properties (.lyp) and technology (.lyt), and compared by an XOR of the two regions, tiled and
run on several threads, and by its text labels. A pair is "same" when the XOR is empty and the labels
match, whatever the shape counts, since the mask is drawn from the merged region.

Fails on a missing or unreadable file, on a pair that the map does not name, on a named pair that cannot
be read, and on a changed pair whose mask is not in --allow.
Run with a Python that has klayout's module.
"""

import argparse
import hashlib
import os
import re
import shlex
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PAIR = re.compile(r"^(\d+)/(\d+)(?:@\d+)?$")
LYP_NAME_NUMBERS = re.compile(r"^\s*\d+\s*/\s*\d+\s*")
LYT_ENTRY = re.compile(r"^\s*([^\s:]+)\s*:\s*(\d+)/(\d+)\s*$")
UNREADABLE_KINDS = db.Shapes.SEdges | db.Shapes.SEdgePairs | db.Shapes.SPoints | db.Shapes.SUserObjects


class CompareError(Exception):
    pass


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# LAYER MAP
def read_lyp(path):
    """Pair to name from the layer properties; a pair without a name maps to None."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = (entry.findtext("source") or "").strip()
        if not source and entry.find("group-members") is not None:
            continue
        found = PAIR.match(source)
        if not found:
            raise CompareError(f"layer properties {path}: source '{source}' is not LAYER/DATATYPE")
        name = LYP_NAME_NUMBERS.sub("", entry.findtext("name") or "").strip()
        pair = (int(found.group(1)), int(found.group(2)))
        if pair in names and names[pair] and name and names[pair] != name:
            raise CompareError(f"layer properties {path}: {pair[0]}/{pair[1]} named both {names[pair]} and {name}")
        names[pair] = name or names.get(pair)
    if not names:
        raise CompareError(f"layer properties {path}: no layer")
    return names


def read_lyt(path):
    """Pair to name from every layer map of the technology's reader options."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"technology {path}: {error}")
    names = {}
    for element in root.iter("layer-map"):
        text = (element.text or "").strip()
        found = re.fullmatch(r"layer_map\((.*)\)", text, flags=re.S)
        if not found:
            raise CompareError(f"technology {path}: layer map '{text[:60]}' is not layer_map(...)")
        for entry in re.findall(r"'([^']*)'", found.group(1)):
            parsed = LYT_ENTRY.match(entry)
            if not parsed:
                raise CompareError(f"technology {path}: layer map entry '{entry}' is not NAME : LAYER/DATATYPE")
            names[(int(parsed.group(2)), int(parsed.group(3)))] = parsed.group(1)
    return names


def layer_map(lyp, lyt):
    """Name, mask and whether drawn, for every pair that the kit names. The properties' names come first.
    A pair's mask is the first word of the name of its layer's datatype 0, where the kit names one."""
    named = {pair: name for pair, name in read_lyp(lyp).items() if name}
    for pair, name in read_lyt(lyt).items():
        named.setdefault(pair, name)
    if not named:
        raise CompareError(f"no named layer in {lyp} or {lyt}")

    def first_word(name):
        return re.split(r"[\s.]", name, maxsplit=1)[0]

    entries = {}
    for (layer, datatype), name in named.items():
        mask = first_word(named.get((layer, 0), name))
        entries[(layer, datatype)] = (name, mask, name.split()[-1].lower() == "drawing")
    return entries


# LAYOUTS
def read_layout(path, role):
    if not os.path.exists(path):
        raise CompareError(f"{role} {path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"{role} {path} cannot be read: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{role} {path} has {len(tops)} top cells, not one")
    return layout


def layer_of(layout, pair):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == pair:
            return index
    return None


def pairs_of(layout):
    return {(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())}


def holds(layout, index, kinds):
    """The first shape of the given kinds on a layer in any cell, else None. One top cell holds every
    cell, so this answers for the flattened layout without walking its instances."""
    for cell in layout.each_cell():
        for shape in cell.shapes(index).each(kinds):
            return shape
    return None


def flat_content(layout, index):
    """Flat polygon-like shape count and the labels as (string, x, y), in database units."""
    other = holds(layout, index, UNREADABLE_KINDS)
    if other is not None:
        raise CompareError(f"holds shapes that are neither polygons, boxes, paths nor texts, such as {other.to_s()[:60]}")
    top = layout.top_cell()
    shapes = db.Region(top.begin_shapes_rec(index)).count()
    if holds(layout, index, db.Shapes.STexts) is None:
        return shapes, []
    texts = top.begin_shapes_rec(index)
    texts.shape_flags = db.Shapes.STexts
    labels = [(text.string, text.x, text.y) for text in db.Texts(texts).each()]
    return shapes, sorted(labels)


# COMPARISON
def xor_all(reference, revised, indexes, tile_um, threads):
    """The XOR region of every pair, from one tiled pass over both layouts."""
    if not indexes:
        return {}
    processor = db.TilingProcessor()
    processor.dbu = reference.dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    outputs = {}
    script = []
    for number, (pair, (index_a, index_b)) in enumerate(sorted(indexes.items())):
        processor.input(f"a{number}", reference, reference.top_cell().cell_index(), index_a)
        processor.input(f"b{number}", revised, revised.top_cell().cell_index(), index_b)
        outputs[pair] = db.Region()
        processor.output(f"x{number}", outputs[pair])
        script.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue(";".join(script))
    processor.execute("mask comparison")
    return outputs


def label_box(labels):
    box = db.Box()
    for _, x, y in labels:
        box += db.Point(x, y)
    return box


def compare(args):
    started = time.time()
    entries = layer_map(args.lyp, args.lyt)
    allowed = [name for name in (args.allow or "").split(",") if name]
    masks = {mask for _, mask, _ in entries.values()}
    unknown_allowed = [name for name in allowed if name not in masks]
    if unknown_allowed:
        raise CompareError(f"--allow names {', '.join(unknown_allowed)}, which the kit's map does not")

    reference = read_layout(args.reference, "reference")
    revised = read_layout(args.revised, "revised")
    read_s = time.time() - started
    if abs(reference.dbu - revised.dbu) > 1e-12:
        raise CompareError(f"database units differ: {reference.dbu} um against {revised.dbu} um")
    if reference.top_cell().name != revised.top_cell().name:
        raise CompareError(f"top cells differ: {reference.top_cell().name} against {revised.top_cell().name}")

    faults = []
    in_files = {}
    for role, layout, path in (("reference", reference, args.reference), ("revised", revised, args.revised)):
        pairs = pairs_of(layout)
        for layer, datatype in sorted(pairs - set(entries)):
            faults.append(f"layer {layer}/{datatype} of {path} is not in the kit's layer map")
        in_files[role] = pairs
    pairs = sorted((in_files["reference"] | in_files["revised"]) & set(entries))
    unnamed = sorted((in_files["reference"] | in_files["revised"]) - set(entries))

    # Shape counts and labels
    rows = {}
    indexes = {}
    unreadable = set()
    for pair in pairs:
        row = {}
        index_pair = []
        for role, layout in (("reference", reference), ("revised", revised)):
            index = layer_of(layout, pair)
            if index is None:
                row[role] = (0, [])
                index = layout.layer(db.LayerInfo(*pair))
            else:
                try:
                    row[role] = flat_content(layout, index)
                except (CompareError, RuntimeError) as error:
                    faults.append(f"layer {pair[0]}/{pair[1]} ({entries[pair][0]}) of the {role} file cannot be "
                                  f"read: {error}")
                    unreadable.add(pair)
                    row[role] = None
            index_pair.append(index)
        rows[pair] = row
        if pair not in unreadable:
            indexes[pair] = tuple(index_pair)

    # XOR of every readable pair
    xor_started = time.time()
    try:
        xors = xor_all(reference, revised, indexes, args.tile_um, args.threads)
    except RuntimeError as error:
        raise CompareError(f"the tiled XOR stopped: {str(error).splitlines()[0]}")
    xor_s = time.time() - xor_started

    # Verdicts
    dbu = reference.dbu
    table = []
    changed_masks = set()
    changed_other = set()
    held = []
    for pair in pairs:
        name, mask, drawn = entries[pair]
        if pair in unreadable:
            table.append((pair, name, mask, "-", "-", "UNREADABLE", "", ""))
            continue
        shapes_a, labels_a = rows[pair]["reference"]
        shapes_b, labels_b = rows[pair]["revised"]
        region = xors[pair]
        moved = sorted(set(labels_a) ^ set(labels_b)) if labels_a != labels_b else []
        if labels_a != labels_b and not moved:
            moved = labels_a + labels_b
        box = region.bbox() + label_box(moved)
        counts_a = f"{shapes_a}" + (f"+{len(labels_a)}t" if labels_a else "")
        counts_b = f"{shapes_b}" + (f"+{len(labels_b)}t" if labels_b else "")
        if region.is_empty() and not moved:
            table.append((pair, name, mask, counts_a, counts_b, "same", "", ""))
            continue
        area = f"{region.area() * dbu * dbu:.4f}" if not region.is_empty() else "-"
        if moved:
            area += f", {len(moved)} labels moved"
        extent = f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})"
        table.append((pair, name, mask, counts_a, counts_b, "changed", area, extent))
        (changed_masks if drawn else changed_other).add(mask)
        if mask not in allowed:
            held.append(f"{mask} ({pair[0]}/{pair[1]} {name})")
    for pair in unnamed:
        counts = []
        for layout in (reference, revised):
            index = layer_of(layout, pair)
            counts.append(str(db.Region(layout.top_cell().begin_shapes_rec(index)).count()) if index is not None else "0")
        table.append((pair, "-", "-", counts[0], counts[1], "not in map", "", ""))
    table.sort(key=lambda row: row[0])
    if held:
        faults.append(f"changed outside the allowed masks: {', '.join(held)}")

    # Report
    text = [f"Mask comparison of {args.level}, written by scripts/gds_masks.py",
            f"command: {' '.join(shlex.quote(word) for word in sys.argv)}",
            f"reference: {args.reference}  sha256 {sha256_of(args.reference)[:16]}...",
            f"revised:   {args.revised}  sha256 {sha256_of(args.revised)[:16]}...",
            f"top cell {reference.top_cell().name}, database unit {dbu:g} um, flattened from the top cell",
            f"layer map: {args.lyp}, {args.lyt}",
            f"allowed masks: {' '.join(allowed) or 'none'}",
            "Shapes are the flat count of polygons, boxes and paths (+Nt: text labels). A pair is changed when",
            "the XOR of its two merged regions is not empty or its labels differ; the area is the XOR's.",
            ""]
    header = ("layer", "name", "mask", "reference", "revised", "verdict", "changed um2", "extent of the change (um)")
    widths = [max(len(str(column)) for column in columns) for columns in zip(header, *[
        (f"{r[0][0]}/{r[0][1]}",) + r[1:] for r in table])]
    text.append("  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip())
    text.append("-" * len(text[-1]))
    for r in table:
        cells = (f"{r[0][0]}/{r[0][1]}",) + r[1:]
        text.append("  ".join(str(c).ljust(w) for c, w in zip(cells, widths)).rstrip())
    text.append("")
    text.append(f"masks remade: {' '.join(sorted(changed_masks)) or 'none'}")
    text.append(f"changed pins, labels and markers (not drawn) of: {' '.join(sorted(changed_other)) or 'none'}")
    text.append(f"pairs compared: {len(pairs)}, {sum(1 for r in table if r[5] == 'same')} same, "
                f"{sum(1 for r in table if r[5] == 'changed')} changed, {len(unreadable)} unreadable")
    text.append(f"wall time {time.time() - started:.1f} s: reading {read_s:.1f} s, tiled XOR {xor_s:.1f} s "
                f"on {args.threads} threads in tiles of {args.tile_um:g} um")
    text.append("")
    for fault in faults:
        text.append(f"fault: {fault}")
    if faults:
        text.append(f"mask comparison of {args.level}: FAILED, {len(faults)} faults")
    else:
        text.append(f"mask comparison of {args.level}: PASS, {len(changed_masks)} masks remade, all of them allowed")
    output = "\n".join(text) + "\n"
    sys.stdout.write(output)
    if args.report:
        os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
        with open(args.report, "w") as stream:
            stream.write(output)
    return 1 if faults else 0


def main():
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout")
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--reference", required=True, help="GDS of the revision before the change")
    parser.add_argument("--revised", required=True, help="GDS of the revision after the change")
    parser.add_argument("--level", default="", help="level name, for the report")
    parser.add_argument("--allow", default="", help="masks that may change, such as M1,M2,V1")
    parser.add_argument("--lyp", default=os.path.join(kit, "asap7.lyp"), help="the kit's layer properties")
    parser.add_argument("--lyt", default=os.path.join(kit, "asap7.lyt"), help="the kit's technology file")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile-um", type=float, default=20.0, help="tile edge of the XOR")
    parser.add_argument("--report", help="file for the report, besides stdout")
    args = parser.parse_args()
    args.level = args.level or os.path.splitext(os.path.basename(args.revised))[0]

    if args.report and os.path.exists(args.report):
        os.remove(args.report)
    try:
        return compare(args)
    except CompareError as error:
        print(f"mask comparison of {args.level}: error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
