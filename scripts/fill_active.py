#!/usr/bin/env python3
"""Activ and GatPoly fill of the block's GDS, in the design's top cell.

Reads a streamed GDS of the block, takes the outline of every cell instance that draws a front-end
layer (standard cells and SRAMs) as the keep-out, and fills the rest of the die with the project's
front-end fill tile: an Activ:filler square crossed by a GatPoly:filler bar. The shapes go into the top
cell itself, not into a cell of their own, so that the GDS keeps the database's cells and places.

Tiles (SG13G2 Layout Rules, sections 5.6 Activ:filler and 5.9 GatPoly:filler), each an Activ:filler
square crossed through its middle by a GatPoly:filler bar that reaches 0.18 um beyond it (GFil.j, 0.18):
- large: a 3.4 um square on a 5.0 um pitch with a 1.4 um bar, 46% Activ where it fills;
- small, in what the large ones leave: a 1.6 um square on a 2.8 um pitch with a 0.7 um bar.
Square widths lie within AFil.a1 (1.0) and AFil.a (5.0), bar widths within GFil.b (0.7) and GFil.a
(5.0). Squares keep at least 0.6 um from each other (AFil.b, 0.42) and bars 0.8 um (GFil.c, 0.8).
Each free polygon is cut into rectangles with a grid of their own, so that narrow strips, such as the
margin between the core ring and the die's edge, take tiles too.
Keep-out: each cell's outline grown by 1.3 um, which covers AFil.c (1.1 to Cont and GatPoly), AFil.c1
(0.42 to Activ), AFil.d (1.0 to NWell), and GFil.d and GFil.e (1.1) for the bar, whose end cap reaches
0.18 um beyond the square; and a margin of 1.0 um inside the die's edge.

Usage: fill_active.py IN.gds OUT.gds --top pce [--report FILE]
The script fails when the top cell, the die boundary or any front-end cell is missing.
"""
import argparse
import json
import sys

import klayout.db as db

# Layers (SG13G2 Layout Rules, layer table): layer, datatype
ACTIV_FILLER = (1, 22)
GATPOLY_FILLER = (5, 22)
PR_BOUNDARY = (189, 4)
# Front-end layers: a cell that draws any of them is a keep-out for the fill
FRONT_END = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 0), (46, 21)]

# Tiles: Activ square, pitch, GatPoly bar width; the large tile first, then the small one in what is left
TILES = [(3.4, 5.0, 1.4), (1.6, 2.8, 0.7)]
POLY_END_CAP = 0.18
KEEP_OUT = 1.3
DIE_MARGIN = 1.0
# Spaces kept from the tiles of the first pass: Activ:filler (AFil.b, 0.42) and GatPoly:filler (GFil.c, 0.8)
ACTIV_SPACE = 0.6
POLY_SPACE = 0.8


def front_end_cells(layout):
    """Indexes of the cells that draw a front-end layer, themselves or below."""
    layers = [layout.find_layer(l, d) for l, d in FRONT_END]
    layers = [li for li in layers if li is not None]
    cells = set()
    for cell in layout.each_cell():
        for li in layers:
            if not cell.bbox_per_layer(li).empty():
                cells.add(cell.cell_index())
                break
    return cells


def place_tiles(free, size, pitch, bar, cap, space):
    """Tiles of one size in the free region. The region, shrunk by half a tile, is cut into rectangles,
    each with a grid of tile centres of its own from its lower left corner; a tile is kept unless its
    footprint comes within space of a tile kept before (rectangles of one polygon touch). Returns the
    Activ squares and the GatPoly bars."""
    half_x = (size + 2 * cap + 1) // 2
    half_y = (size + 1) // 2
    fits = free.sized(-half_x, -half_y, 2)
    fits.merge()
    squares = []
    bars = []
    kept = {}
    reach = size + 2 * cap + space
    for piece in fits.decompose_trapezoids_to_region().each():
        box = piece.bbox()
        for iy in range(box.height() // pitch + 1):
            for ix in range(box.width() // pitch + 1):
                cx = box.left + ix * pitch
                cy = box.bottom + iy * pitch
                key = (cx // reach, cy // reach)
                near = [kept.get((key[0] + dx, key[1] + dy), []) for dx in (-1, 0, 1) for dy in (-1, 0, 1)]
                if any(abs(cx - x) < reach and abs(cy - y) < reach for group in near for x, y in group):
                    continue
                kept.setdefault(key, []).append((cx, cy))
                square = db.Box(cx - size // 2, cy - size // 2, cx - size // 2 + size, cy - size // 2 + size)
                squares.append(square)
                bars.append(db.Box(square.left - cap, cy - bar // 2, square.right + cap, cy - bar // 2 + bar))
    return squares, bars


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds_in")
    parser.add_argument("gds_out")
    parser.add_argument("--top", required=True, help="the design's top cell")
    parser.add_argument("--report", help="write the figures of the fill as JSON here")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds_in)
    dbu = layout.dbu
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"fill_active: no top cell {args.top} in {args.gds_in}")
    if len(layout.top_cells()) != 1:
        sys.exit(f"fill_active: {len(layout.top_cells())} top cells in {args.gds_in}, expected one")

    boundary_layer = layout.find_layer(*PR_BOUNDARY)
    if boundary_layer is None or top.shapes(boundary_layer).is_empty():
        sys.exit(f"fill_active: no die boundary ({PR_BOUNDARY[0]}/{PR_BOUNDARY[1]}) in the top cell")
    die = db.Region(top.shapes(boundary_layer))
    die.merge()

    for layer in (ACTIV_FILLER, GATPOLY_FILLER):
        li = layout.find_layer(*layer)
        if li is not None and not db.Region(top.begin_shapes_rec(li)).is_empty():
            sys.exit(f"fill_active: {args.gds_in} has {layer[0]}/{layer[1]} shapes already")

    fe_cells = front_end_cells(layout)
    keep_out = db.Region()
    instances = 0
    for inst in top.each_inst():
        if inst.cell_index in fe_cells:
            keep_out.insert(inst.bbox())
            instances += 1
    # Front-end shapes drawn in the top cell itself
    for l, d in FRONT_END:
        li = layout.find_layer(l, d)
        if li is not None:
            keep_out.insert(top.shapes(li))
    if instances == 0:
        sys.exit("fill_active: no cell instance draws a front-end layer")
    keep_out.merge()
    grow = int(round(KEEP_OUT / dbu))
    margin = int(round(DIE_MARGIN / dbu))
    free = die.sized(-margin) - keep_out.sized(grow)
    free.merge()

    activ_shapes = top.shapes(layout.layer(*ACTIV_FILLER))
    poly_shapes = top.shapes(layout.layer(*GATPOLY_FILLER))
    tiles = []
    remaining = free
    for size_um, pitch_um, bar_um in TILES:
        squares, bars = place_tiles(remaining, int(round(size_um / dbu)), int(round(pitch_um / dbu)),
                                    int(round(bar_um / dbu)), int(round(POLY_END_CAP / dbu)),
                                    int(round(POLY_SPACE / dbu)))
        for box in squares:
            activ_shapes.insert(box)
        for box in bars:
            poly_shapes.insert(box)
        tiles.append(len(squares))
        blocked = db.Region(squares).sized(int(round(ACTIV_SPACE / dbu))) + \
            db.Region(bars).sized(int(round(POLY_SPACE / dbu)))
        remaining = remaining - blocked
        remaining.merge()

    layout.write(args.gds_out)
    die_area = die.area() * dbu * dbu
    figures = {
        "top": args.top,
        "die_area_um2": round(die_area, 3),
        "keep_out_instances": instances,
        "free_area_um2": round(free.area() * dbu * dbu, 1),
        "tiles": {f"{size} um": count for (size, _, _), count in zip(TILES, tiles)},
        "activ_filler_um2": round(sum(count * size * size for (size, _, _), count in zip(TILES, tiles)), 1),
        "gatpoly_filler_um2": round(sum(count * (size + 2 * POLY_END_CAP) * bar
                                        for (size, _, bar), count in zip(TILES, tiles)), 1),
    }
    print(json.dumps(figures, indent=1))
    if args.report:
        with open(args.report, "w") as f:
            json.dump(figures, f, indent=1)
    if tiles[0] == 0:
        sys.exit("fill_active: no tile fitted")


if __name__ == "__main__":
    main()
