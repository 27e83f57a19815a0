#!/usr/bin/env python3
"""Writes the GDS cases of the mask comparison. Run with a Python that has klayout's module:
$PYTHON_EXE make_cases.py [FOLDER], into this script's folder unless FOLDER is given."""

import os
import sys

import klayout.db as db

DBU = 0.00025
ACTIVE, V0, M1, M1_PIN, V1, M2, M3, M4_LABEL, M5 = (11, 0), (18, 0), (19, 0), (19, 251), (21, 0), (20, 0), (30, 0), \
    (40, 2), (50, 0)
UNKNOWN = (123, 7)


def box(layout, cell, pair, x0, y0, x1, y1):
    cell.shapes(layout.layer(*pair)).insert(db.DBox(x0, y0, x1, y1))


def level(edit=None):
    """A leaf cell with active, contacts and an M1 pin, placed four times, and the top's own wires:
    M2 and M3 with a V1 between them, an M5 strap and a port label on M4."""
    layout = db.Layout()
    layout.dbu = DBU
    leaf = layout.create_cell("leaf")
    box(layout, leaf, ACTIVE, 0.0, 0.0, 0.5, 0.27)
    box(layout, leaf, V0, 0.2, 0.1, 0.22, 0.12)
    box(layout, leaf, M1, 0.18, 0.0, 0.252, 0.27)
    leaf.shapes(layout.layer(*M1_PIN)).insert(db.DText("A", 0.2, 0.1))
    top = layout.create_cell("tiny")
    top.insert(db.DCellInstArray(leaf.cell_index(), db.DTrans(0.0, 0.0), db.DVector(0.54, 0), db.DVector(0, 0.27), 4, 1))
    box(layout, top, M2, 0.0, 0.3, 2.0, 0.324)
    box(layout, top, V1, 0.2, 0.3, 0.224, 0.324)
    box(layout, top, M3, 0.2, 0.0, 0.224, 1.0)
    box(layout, top, M5, 0.0, 0.8, 2.2, 0.896)
    top.shapes(layout.layer(*M4_LABEL)).insert(db.DText("port_a", 1.0, 1.0))
    if edit:
        edit(layout, top)
    return layout


def move_m2(layout, top):
    """A metal-only change: the M2 wire runs to a second V1 further east."""
    box(layout, top, M2, 2.0, 0.3, 2.4, 0.324)
    box(layout, top, V1, 2.376, 0.3, 2.4, 0.324)


def widen_m5(layout, top):
    """A change on a held layer: the M5 strap grows by 0.2 um."""
    box(layout, top, M5, 2.2, 0.8, 2.4, 0.896)


def unknown_layer(layout, top):
    box(layout, top, UNKNOWN, 0.0, 0.0, 0.1, 0.1)


def write(layout, path):
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(path, options)


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.dirname(os.path.abspath(__file__))
    os.makedirs(folder, exist_ok=True)
    write(level(), os.path.join(folder, "reference.gds"))
    write(level(move_m2), os.path.join(folder, "allowed_change.gds"))
    write(level(widen_m5), os.path.join(folder, "held_change.gds"))
    write(level(unknown_layer), os.path.join(folder, "unknown_layer.gds"))
    # The first half of the reference stream, cut inside its records
    with open(os.path.join(folder, "reference.gds"), "rb") as stream:
        data = stream.read()
    with open(os.path.join(folder, "truncated.gds"), "wb") as stream:
        stream.write(data[:len(data) // 2])


if __name__ == "__main__":
    main()
