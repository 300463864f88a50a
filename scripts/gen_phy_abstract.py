#!/usr/bin/env python3
"""Writes the GDS abstract of serdes_phy from its LEF."""

import argparse
import math
from pathlib import Path

import klayout.db as db

# GDS layer numbers of the kit's layer map
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
DRAWING = 0
PIN = 2
OBSTRUCTION = 4
LABEL = 25
NOFILL = 23
FRONT_END = {"Activ": 1, "GatPoly": 5}
OUTLINE = (189, 4)
NOFILL_TILE = 399.0
NOFILL_GAP = 1.0


def read_lef(path):
    """Returns the macro's name, size, pin shapes {name: [(layer, rect)]} and obstructions [(layer, rect)]."""
    name = None
    size = None
    pins = {}
    obstructions = []
    section = None
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            name = words[1]
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section = words[1]
            pins[section] = []
        elif words[0] == "OBS":
            section = "OBS"
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and section:
            rect = tuple(float(v) for v in words[1:5])
            if section == "OBS":
                obstructions.append((layer, rect))
            else:
                pins[section].append((layer, rect))
    if not (name and size):
        raise SystemExit(f"{path}: no MACRO with a SIZE")
    return name, size, pins, obstructions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", default="views/serdes_phy.lef")
    parser.add_argument("--out", default="build/views/serdes_phy.gds")
    args = parser.parse_args()

    name, size, pins, obstructions = read_lef(args.lef)
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)

    def box(rect):
        return db.DBox(*rect)

    outline = layout.layer(*OUTLINE)
    cell.shapes(outline).insert(box((0.0, 0.0, *size)))

    # Pins are real metal, so wires that end on them connect in the merged layout
    for pin, shapes in pins.items():
        for layer, rect in shapes:
            if layer not in LAYERS:
                raise SystemExit(f"{args.lef}: pin {pin} on unknown layer {layer}")
            number = LAYERS[layer]
            cell.shapes(layout.layer(number, DRAWING)).insert(box(rect))
            cell.shapes(layout.layer(number, PIN)).insert(box(rect))
            centre = box(rect).center()
            cell.shapes(layout.layer(number, LABEL)).insert(db.DText(pin, db.DTrans(centre.x, centre.y)))

    # Fill stays out of the whole block, on every layer that the kit fills.
    # A GatPoly no-fill shape may be at most 400 um on a side (GFil.i), so
    # that layer's is drawn in tiles with 1 um between them.
    for number in list(FRONT_END.values()) + list(LAYERS.values()):
        if number == FRONT_END["GatPoly"]:
            columns = math.ceil(size[0] / NOFILL_TILE)
            rows = math.ceil(size[1] / NOFILL_TILE)
            for column in range(columns):
                for row in range(rows):
                    x0 = size[0] * column / columns + (NOFILL_GAP / 2 if column else 0)
                    x1 = size[0] * (column + 1) / columns - (NOFILL_GAP / 2 if column < columns - 1 else 0)
                    y0 = size[1] * row / rows + (NOFILL_GAP / 2 if row else 0)
                    y1 = size[1] * (row + 1) / rows - (NOFILL_GAP / 2 if row < rows - 1 else 0)
                    cell.shapes(layout.layer(number, NOFILL)).insert(box((x0, y0, x1, y1)))
        else:
            cell.shapes(layout.layer(number, NOFILL)).insert(box((0.0, 0.0, *size)))

    for layer, rect in obstructions:
        if layer not in LAYERS:
            raise SystemExit(f"{args.lef}: obstruction on unknown layer {layer}")
        cell.shapes(layout.layer(LAYERS[layer], OBSTRUCTION)).insert(box(rect))

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    layout.write(args.out)
    print(f"{args.out}: {name} {size[0]:g} x {size[1]:g} um, {len(pins)} pins, {len(obstructions)} obstruction shapes")


if __name__ == "__main__":
    main()
