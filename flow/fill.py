#!/usr/bin/env python3
"""Fill of Activ, GatPoly and Metal1 to Metal5 in the top cell of the sealed GDS, tile by tile."""

import argparse
import sys
import time

import klayout.db as db

# GDS layer numbers of the kit's layer map, and the datatypes of filler and no-fill
ACTIV = 1
GATPOLY = 5
TRANS = 26
EDGE_SEAL = 39
NO_METAL_FILL = (160, 0)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
FILLER = 22
NOFILL = 23
TEXT = 25

# Manufacturing grid
GRID = 0.005

# Layers of a cell that carries only wiring. Any other layer makes the cell a
# device cell, whose outline keeps out the front-end fill.
WIRING = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133, 63, 189}

# Front-end fill. The largest spacing that the kit's filler rules ask of
# Activ or GatPoly fill is 1.5 um (Activ:filler to PWell:block), so every
# device cell keeps that much around its bounding box.
DEVICE_MARGIN = 1.5
SEAL_MARGIN = 2.0

# A front-end site is 10 x 5 um and holds one Activ and one GatPoly square,
# 0.75 um apart. They never overlap, so the filler end-cap rule (GFil.j) has
# nothing to judge. Insets keep Activ fill 0.6 um and GatPoly fill 0.9 um from
# its neighbours (AFil.b 0.42, GFil.c 0.8). Activ takes the larger share,
# because its global limit is the harder one to reach, and the strips that are
# left take a 5 x 5 um site with Activ alone.
FRONT_END_SITES = [
    ((10.0, 5.0), [(ACTIV, (0.3, 0.3, 5.1, 4.7)), (GATPOLY, (5.85, 0.45, 9.55, 4.55))]),
    ((5.0, 5.0), [(ACTIV, (0.3, 0.3, 4.7, 4.7))]),
]

# Metal fill keeps 0.42 um from drawn metal of its layer (MFil.c) and 1 um
# from TRANS (MFil.d). Squares of 3.8 um on a 5 um pitch fill an open area to
# 58%, under the 60% global and 75% window limits even where all is open.
# Smaller squares then take the gaps between wires and between the cells'
# rails, down to the 1 um minimum width of fill (MFil.a1) and 0.44 um apart.
METAL_SPACING = 0.42
TRANS_SPACING = 1.0
METAL_SITES = [
    ((5.0, 5.0), [(None, (0.6, 0.6, 4.4, 4.4))]),
    ((2.0, 2.0), [(None, (0.3, 0.3, 1.7, 1.7))]),
    ((1.5, 1.5), [(None, (0.22, 0.22, 1.28, 1.28))]),
]

# An 800 um window that takes in the PHY is up to half its empty abstract, so
# metal fill within 100 um of the PHY starts with 4.4 um squares (77%).
PHY_DENSE_MARGIN = 100.0
DENSE_METAL_SITES = [((5.0, 5.0), [(None, (0.3, 0.3, 4.7, 4.7))])] + METAL_SITES[1:]


def region_on(top, layout, layer, datatypes, box):
    """Every shape of the layer, in any cell, that touches the box, flat."""
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec_touching(index, box))
    return region


def datatypes_of(layout, layer, skip):
    return [layout.get_info(index).datatype for index in layout.layer_indexes()
            if layout.get_info(index).layer == layer and layout.get_info(index).datatype not in skip]


class Sites:
    """One fill pattern: a cell of the site's size that holds its fill boxes."""

    def __init__(self, layout, name, pitch, boxes, default_layer):
        self.cell = layout.create_cell(name)
        self.footprint = db.DBox(0.0, 0.0, *pitch).to_itype(layout.dbu)
        for layer, box in boxes:
            index = layout.layer(layer if layer is not None else default_layer, FILLER)
            self.cell.shapes(index).insert(db.DBox(*box))

    def place(self, layout, top, free):
        """Fills the free area with whole sites, each polygon on its own best origin.

        The sites go in as plain boxes of the top cell. Returns the boxes
        placed and the part of the free area that the sites leave.
        """
        scratch = layout.create_cell("fill_scratch")
        # Polygons too small for a single site come back apart from the
        # leftovers of those that took some
        left = db.Region()
        untouched = db.Region()
        scratch.fill_region(free, self.cell.cell_index(), self.footprint, None, left, db.Vector(), untouched, db.Box())
        scratch.flatten(False)

        # A polygon's own origin can lie off the manufacturing grid, so each
        # box is cut back to the grid on every side. It only shrinks, so no
        # spacing is lost, and the smallest box keeps 1.05 um.
        grid = int(round(GRID / layout.dbu))
        count = 0
        for index in layout.layer_indexes():
            target = top.shapes(index)
            for shape in scratch.shapes(index).each():
                box = shape.box
                target.insert(db.Box(-(-box.left // grid) * grid, -(-box.bottom // grid) * grid,
                                     box.right // grid * grid, box.top // grid * grid))
                count += 1
        layout.delete_cell(scratch.cell_index())
        return count, left + untouched


def fill_tile(layout, top, free, patterns):
    """Places the largest sites first, then the smaller ones in what is left. Returns the boxes placed."""
    placed = 0
    for pattern in patterns:
        count, free = pattern.place(layout, top, free)
        placed += count
    return placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--phy-cell", required=True)
    parser.add_argument("--phy-keepout", type=float, required=True, help="um kept free of front-end fill around the PHY")
    parser.add_argument("--tile", type=float, default=500.0)
    parser.add_argument("--layers", default="front_end," + ",".join(METALS))
    args = parser.parse_args()
    wanted = args.layers.split(",")

    started = time.time()
    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"fill: {args.input} has no cell {args.top}")
    dbu = layout.dbu

    def um(value):
        return int(round(value / dbu))

    # Inside the seal ring
    seal = region_on(top, layout, EDGE_SEAL, [0], top.bbox()).merged()
    inner = seal.holes().sized(-um(SEAL_MARGIN))
    if inner.is_empty():
        sys.exit("fill: no seal ring (EdgeSeal) with an inner edge in the top cell")

    # The PHY, whose abstract carries no-fill layers over its whole area
    phy = layout.cell(args.phy_cell)
    phy_boxes = [inst.bbox() for inst in top.each_inst() if phy is not None and inst.cell_index == phy.cell_index()]
    if len(phy_boxes) != 1:
        sys.exit(f"fill: {len(phy_boxes)} placements of {args.phy_cell} in {args.top}, one expected")
    phy_keepout = db.Region(phy_boxes[0]).sized(um(args.phy_keepout))

    # Device cells, found once per cell. The seal ring is one too, but its
    # inner edge already bounds the fill.
    device = {}
    for cell in layout.each_cell():
        layers = [layout.get_info(i).layer for i in layout.layer_indexes() if not cell.bbox_per_layer(i).empty()]
        device[cell.cell_index()] = any(layer not in WIRING for layer in layers)
    seal_index = layout.find_layer(EDGE_SEAL, 0)
    for inst in top.each_inst():
        if not inst.cell.bbox_per_layer(seal_index).empty():
            device[inst.cell_index] = False

    # Fill patterns, as cells that are removed again once their boxes are copied
    front_end_sites = [Sites(layout, f"fill_front_end_{n}", pitch, boxes, None)
                       for n, (pitch, boxes) in enumerate(FRONT_END_SITES)]
    metal_sites = {name: [Sites(layout, f"fill_{name}_{n}", pitch, boxes, layer)
                          for n, (pitch, boxes) in enumerate(METAL_SITES)]
                   for name, layer in METALS.items()}
    dense_metal_sites = {name: [Sites(layout, f"fill_{name}_dense_{n}", pitch, boxes, layer)
                                for n, (pitch, boxes) in enumerate(DENSE_METAL_SITES)]
                         for name, layer in METALS.items()}
    phy_neighbourhood = db.Region(phy_boxes[0]).sized(um(PHY_DENSE_MARGIN))
    tile_size = um(args.tile)

    counts = {name: 0 for name in wanted}
    die = top.bbox()
    for y in range(die.bottom, die.top, tile_size):
        for x in range(die.left, die.right, tile_size):
            tile = db.Box(x, y, x + tile_size, y + tile_size)
            area = inner & db.Region(tile)
            if area.is_empty():
                continue

            # Front end: outside every device cell, the PHY's keep-out and the no-fill layers
            if "front_end" in wanted:
                reach = tile.enlarged(um(DEVICE_MARGIN) + 1, um(DEVICE_MARGIN) + 1)
                cells = db.Region()
                for inst in top.each_overlapping_inst(reach):
                    if device[inst.cell_index]:
                        cells.insert(inst.bbox())
                blocked = cells.sized(um(DEVICE_MARGIN))
                blocked += region_on(top, layout, ACTIV, [NOFILL], reach)
                blocked += region_on(top, layout, GATPOLY, [NOFILL], reach)
                blocked += region_on(top, layout, TRANS, [0], reach).sized(um(DEVICE_MARGIN))
                free = area - blocked - phy_keepout
                counts["front_end"] += fill_tile(layout, top, free, front_end_sites)

            # Metals: away from drawn metal of the layer, TRANS and the no-fill layers
            reach = tile.enlarged(um(TRANS_SPACING) + 1, um(TRANS_SPACING) + 1)
            trans = region_on(top, layout, TRANS, [0], reach).sized(um(TRANS_SPACING))
            no_metal_fill = region_on(top, layout, NO_METAL_FILL[0], [NO_METAL_FILL[1]], reach)
            for name, layer in METALS.items():
                if name not in wanted:
                    continue
                drawn = region_on(top, layout, layer, datatypes_of(layout, layer, {NOFILL, TEXT}), reach)
                blocked = drawn.sized(um(METAL_SPACING)) + trans + no_metal_fill
                blocked += region_on(top, layout, layer, [NOFILL], reach)
                free = area - blocked
                counts[name] += fill_tile(layout, top, free & phy_neighbourhood, dense_metal_sites[name])
                counts[name] += fill_tile(layout, top, free - phy_neighbourhood, metal_sites[name])
            print(f"fill: tile at {x * dbu:.0f} {y * dbu:.0f} um done, {time.time() - started:.0f} s", flush=True)

    patterns = front_end_sites + [site for sites in metal_sites.values() for site in sites]
    patterns += [site for sites in dense_metal_sites.values() for site in sites]
    for pattern in patterns:
        layout.delete_cell(pattern.cell.cell_index())
    layout.write(args.output)
    summary = ", ".join(f"{name} {count} boxes" for name, count in counts.items())
    print(f"fill: {summary} in {time.time() - started:.0f} s, written to {args.output}")


if __name__ == "__main__":
    main()
