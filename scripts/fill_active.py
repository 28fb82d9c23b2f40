#!/usr/bin/env python3
"""Activ and GatPoly fill of the block's GDS, in the design's top cell.

Reads a streamed GDS of the block, takes the outline of every cell instance that draws a front-end
layer (standard cells and SRAMs) as the keep-out, and fills the rest of the die with the project's
front-end fill tile: an Activ:filler square crossed by a GatPoly:filler bar. The shapes go into the top
cell itself, not into a cell of their own, so that the GDS keeps the database's cells and places.

Tile (SG13G2 Layout Rules, sections 5.6 Activ:filler and 5.9 GatPoly:filler):
- Activ:filler 3.4 x 3.4 um on a 5.0 um pitch: width within AFil.a1 (1.0) and AFil.a (5.0), space
  1.6 um against AFil.b (0.42); 46% Activ inside the filled area.
- GatPoly:filler bar 3.76 x 1.4 um across the middle of each square: width 1.4 within GFil.b (0.7) and
  GFil.a (5.0), end cap 0.18 um over the Activ:filler (GFil.j, 0.18), space 1.24 um between bars of
  neighbouring tiles against GFil.c (0.8).
- Keep-out: each cell's outline grown by 1.3 um, which covers AFil.c (1.1 to Cont and GatPoly),
  AFil.c1 (0.42 to Activ), AFil.d (1.0 to NWell), GFil.d and GFil.e (1.1) for the bar, whose end cap
  reaches 0.18 um beyond the square; and a margin of 2.0 um inside the die's edge.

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

TILE_PITCH = 5.0
ACTIV_SIZE = 3.4
POLY_WIDTH = 1.4
POLY_END_CAP = 0.18
KEEP_OUT = 1.3
DIE_MARGIN = 2.0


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
    die_box = die.bbox()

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

    # One tile: its square must lie wholly in the free area, and so must the bar's end caps
    pitch = int(round(TILE_PITCH / dbu))
    size = int(round(ACTIV_SIZE / dbu))
    cap = int(round(POLY_END_CAP / dbu))
    bar = int(round(POLY_WIDTH / dbu))
    footprint = size + 2 * cap
    fits = free.sized(-(footprint // 2 + 1))
    fits.merge()
    activ_shapes = top.shapes(layout.layer(*ACTIV_FILLER))
    poly_shapes = top.shapes(layout.layer(*GATPOLY_FILLER))
    # Tile centres on the pitch grid from the die's corner; a tile goes where its centre lies in the
    # free area shrunk by half the tile's footprint, so that the whole tile lies in the free area
    x0 = die_box.left + pitch // 2
    y0 = die_box.bottom + pitch // 2
    candidates = db.Region()
    for iy in range((die_box.height() - pitch // 2) // pitch + 1):
        for ix in range((die_box.width() - pitch // 2) // pitch + 1):
            cx = x0 + ix * pitch
            cy = y0 + iy * pitch
            candidates.insert(db.Box(cx - 1, cy - 1, cx + 1, cy + 1))
    chosen = candidates.inside(fits)
    tiles = 0
    for marker in chosen.each():
        c = marker.bbox().center()
        sq = db.Box(c.x - size // 2, c.y - size // 2, c.x - size // 2 + size, c.y - size // 2 + size)
        activ_shapes.insert(sq)
        poly_shapes.insert(db.Box(sq.left - cap, c.y - bar // 2, sq.right + cap, c.y - bar // 2 + bar))
        tiles += 1

    layout.write(args.gds_out)
    die_area = die.area() * dbu * dbu
    figures = {
        "top": args.top,
        "die_area_um2": round(die_area, 3),
        "keep_out_instances": instances,
        "free_area_um2": round(free.area() * dbu * dbu, 1),
        "tiles": tiles,
        "activ_filler_um2": round(tiles * ACTIV_SIZE * ACTIV_SIZE, 1),
        "gatpoly_filler_um2": round(tiles * (ACTIV_SIZE + 2 * POLY_END_CAP) * POLY_WIDTH, 1),
    }
    print(json.dumps(figures, indent=1))
    if args.report:
        with open(args.report, "w") as f:
            json.dump(figures, f, indent=1)
    if tiles == 0:
        sys.exit("fill_active: no tile fitted")


if __name__ == "__main__":
    main()
