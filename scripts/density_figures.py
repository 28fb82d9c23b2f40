#!/usr/bin/env python3
"""Layer densities of a block's GDS: the figures behind the kit's density rules.

For Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2 it prints the share of the die (the
prBoundary of the top cell) covered by the drawn and filler shapes together, less the slits: the
global densities that the kit's rules bound. These are figures for the record, not a check: the kit's
density deck, run by sign-off with density on (make density-base, density-trim), is the check, and it
also judges every 800 x 800 um window. The layers are merged hierarchically on THREADS threads.

Usage: density_figures.py BLOCK.gds --top pce [--threads N] [--json FILE]
"""
import argparse
import json
import sys

import klayout.db as db

# Layer: drawn, filler, slit (SG13G2 Layout Rules, layer table)
LAYERS = {
    "Activ": [(1, 0), (1, 22), (1, 20)],
    "GatPoly": [(5, 0), (5, 22)],
    "Metal1": [(8, 0), (8, 22)],
    "Metal2": [(10, 0), (10, 22)],
    "Metal3": [(30, 0), (30, 22)],
    "Metal4": [(50, 0), (50, 22)],
    "Metal5": [(67, 0), (67, 22)],
    "TopMetal1": [(126, 0), (126, 22)],
    "TopMetal2": [(134, 0), (134, 22)],
}
SLITS = {"Metal1": (8, 24), "Metal2": (10, 24), "Metal3": (30, 24), "Metal4": (50, 24), "Metal5": (67, 24),
         "TopMetal1": (126, 24), "TopMetal2": (134, 24)}
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--json", help="write the figures here too")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"density_figures: no top cell {args.top}")
    dbu = layout.dbu
    boundary = layout.find_layer(189, 4)
    if boundary is None or top.shapes(boundary).is_empty():
        sys.exit("density_figures: no prBoundary (189/4) in the top cell")
    die = db.Region(top.shapes(boundary))
    die.merge()
    die_area = die.area()

    store = db.DeepShapeStore()
    store.threads = args.threads
    figures = {}
    print(f"{'layer':10} {'global':>8}")
    for name, layers in LAYERS.items():
        region = None
        for l, d in layers:
            li = layout.find_layer(l, d)
            if li is not None:
                part = db.Region(top.begin_shapes_rec(li), store)
                region = part if region is None else region + part
        if region is None:
            figures[name] = {"global_pct": 0.0}
            print(f"{name:10} {0.0:7.2f}%")
            continue
        if name in SLITS:
            li = layout.find_layer(*SLITS[name])
            if li is not None:
                region -= db.Region(top.begin_shapes_rec(li), store)
        share = region.area() / die_area
        figures[name] = {"global_pct": round(100 * share, 2)}
        print(f"{name:10} {100 * share:7.2f}%")
    print(f"die {die_area * dbu * dbu:.0f} um2")
    if args.json:
        with open(args.json, "w") as f:
            json.dump({"die_area_um2": round(die_area * dbu * dbu, 1), "layers": figures},
                      f, indent=1)


if __name__ == "__main__":
    main()
