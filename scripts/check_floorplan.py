#!/usr/bin/env python3
# Floorplan and scan check of pce

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

TABLE = "RM_IHPSG13_1P_256x32_c2_bm_bist"
STATE = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
TOLERANCE = 0.01

failures = []


def fail(message):
    failures.append(message)
    print(f"check_floorplan: FAIL {message}")


def ok(message):
    print(f"check_floorplan: ok   {message}")


def dump(database, root):
    with tempfile.NamedTemporaryFile(suffix=".txt", delete=False) as handle:
        path = handle.name
    env = dict(os.environ, PCE_DATABASE=database, PCE_DUMP=path)
    script = os.path.join(root, "flow", "floorplan_dump.tcl")
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", script], env=env,
                            capture_output=True, text=True, timeout=1800)
    if result.returncode != 0 or not os.path.getsize(path):
        print(result.stdout[-3000:], result.stderr[-3000:])
        sys.exit(f"check_floorplan: FAIL openroad could not read {database}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    os.unlink(path)
    return lines


def parse(lines):
    facts = {"macros": [], "keepouts": [], "pins": [], "cells": [], "swires": [], "chains": {}, "links": {},
             "flops": [], "unplaced": []}
    for line in lines:
        words = line.split()
        kind = words[0]
        if kind in ("DIE", "CORE"):
            facts[kind.lower()] = [float(v) for v in words[1:5]]
        elif kind == "MACRO":
            facts["macros"].append({"name": words[1].replace("\\", ""), "master": words[2], "orient": words[3],
                                    "status": words[4], "box": [float(v) for v in words[5:9]]})
        elif kind == "KEEPOUT":
            facts["keepouts"].append([float(v) for v in words[1:5]])
        elif kind == "PIN":
            facts["pins"].append({"name": words[1], "type": words[2], "layer": words[3],
                                  "box": [float(v) for v in words[4:8]]})
        elif kind == "CELL":
            facts["cells"].append((words[1], words[2], [float(v) for v in words[3:7]]))
        elif kind == "CELLS":
            facts["cell_count"], facts["cell_area"] = int(words[1]), float(words[2])
        elif kind == "UNPLACED":
            facts["unplaced"].append(words[1])
        elif kind == "SWIRE":
            facts["swires"].append((words[1], words[2], int(words[3])))
        elif kind == "CHAIN":
            facts["chains"][int(words[1])] = (int(words[2]), " ".join(words[3:]))
        elif kind == "LINK":
            facts["links"].setdefault(int(words[1]), []).append((words[2], words[3]))
        elif kind == "FLOP":
            facts["flops"].append((words[1], words[2]))
        else:
            sys.exit(f"check_floorplan: FAIL unparsed line from the dump: {line}")
    for key in ("die", "core", "cell_count"):
        if key not in facts:
            sys.exit(f"check_floorplan: FAIL the dump has no {key}")
    return facts


def near(a, b, tolerance=0.006):
    return abs(a - b) <= tolerance


def overlaps(a, b):
    return a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3


def check_utilization(facts, cell_area, revision):
    core = facts["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in facts["macros"])
    utilization = cell_area / (core_area - macro_area)
    message = f"starting utilization {100 * utilization:.1f}% (S {cell_area:.0f} um2 over {core_area - macro_area:.0f} um2 free)"
    if revision == "base" and abs(utilization - 0.47) > TOLERANCE:
        fail(message + ", plan 47%")
    elif revision == "trim" and not 0.47 < utilization < 0.60:
        fail(message + ", the trimmed outline must stay between 47% and 60%")
    else:
        ok(message)
    placed = (facts["cell_area"] + macro_area) / core_area
    print(f"check_floorplan: note placed utilization {100 * placed:.1f}% of the core with macros, {facts['cell_count']} cells")
    if revision == "base":
        aspect = (core[2] - core[0]) / (core[3] - core[1])
        if abs(aspect - 1.6) > 0.02:
            fail(f"core aspect {aspect:.3f}, plan 1.6")
        else:
            ok(f"core aspect {aspect:.3f}")
    if facts["unplaced"]:
        fail(f"{len(facts['unplaced'])} cells unplaced, first {facts['unplaced'][0]}")


def check_macros(facts):
    before = len(failures)
    core = facts["core"]
    macros = facts["macros"]
    tables = sorted((m for m in macros if m["master"] == TABLE), key=lambda m: m["name"])
    states = sorted((m for m in macros if m["master"] == STATE), key=lambda m: m["name"])
    if len(tables) != 4 or len(states) != 4 or len(macros) != 8:
        fail(f"{len(tables)} table and {len(states)} state SRAMs of {len(macros)} macros, plan 4 and 4")
        return {}
    for macro in macros:
        box = macro["box"]
        name = macro["name"]
        if macro["orient"] not in ("R0", "MX"):
            fail(f"{name} is {macro['orient']}, only R0 and MX are allowed")
        if macro["status"] not in ("FIRM", "FIXED", "LOCKED"):
            fail(f"{name} is {macro['status']}, not fixed")
        if any(abs(v / 0.005 - round(v / 0.005)) > 1e-3 for v in box):
            fail(f"{name} is off the manufacturing grid at {box[0]}, {box[1]}")
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            fail(f"{name} leaves the core")
        # Pins lie on the bottom edge in R0 and on the top edge in MX; that edge must face the logic
        if macro["orient"] == "R0" and near(box[1], core[1]):
            fail(f"{name} faces its pins into the south core edge")
        if macro["orient"] == "MX" and near(box[3], core[3]):
            fail(f"{name} faces its pins into the north core edge")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if overlaps(first["box"], second["box"]):
                fail(f"{first['name']} overlaps {second['name']}")

    south = [m for m in states if near(m["box"][1], core[1])]
    north = [m for m in states if near(m["box"][3], core[3])]
    if len(south) != 2 or any(m["orient"] != "MX" for m in south):
        fail("the plan wants two state SRAMs flush with the south core edge, MX")
    if len(north) != 2 or any(m["orient"] != "R0" for m in north):
        fail("the plan wants two state SRAMs flush with the north core edge, R0")
    lower = [m for m in tables if m["orient"] == "R0"]
    upper = [m for m in tables if m["orient"] == "MX"]
    if len(lower) != 2 or len(upper) != 2:
        fail("the table cluster wants a lower row in R0 and an upper row in MX")
    elif (not all(3.0 < u["box"][1] - lower[0]["box"][3] < 10.0 for u in upper)
          or not near(lower[0]["box"][1], lower[1]["box"][1])
          or not all(3.0 < abs(b["box"][0] - a["box"][2]) < 10.0 or 3.0 < abs(a["box"][0] - b["box"][2]) < 10.0
                     for row in (lower, upper) for a, b in [row])):
        fail("the table SRAMs do not stand back to back with a gap of a row and ten sites")
    else:
        west = min(m["box"][0] for m in tables) - core[0]
        print(f"check_floorplan: note table cluster {west:.1f} um from the west core edge")
    if len(failures) == before:
        ok("8 SRAMs in R0 or MX on the grid, state pairs flush south and north, table rows back to back with gaps, pins toward the logic")
    return {"south_top": max((m["box"][3] for m in south), default=core[1]),
            "south_gap": (min((m["box"][2] for m in south), default=0), max((m["box"][0] for m in south), default=0)),
            "north_gap": (min((m["box"][2] for m in north), default=0), max((m["box"][0] for m in north), default=0)),
            "cluster": (min((m["box"][1] for m in lower), default=0), max((m["box"][3] for m in upper), default=0))}


def touches(keepout, box):
    """A keep-out lies along an edge of the box over a length of more than 1 um."""
    x_overlap = min(keepout[2], box[2]) - max(keepout[0], box[0])
    y_overlap = min(keepout[3], box[3]) - max(keepout[1], box[1])
    if (near(keepout[1], box[3]) or near(keepout[3], box[1])) and x_overlap > 1.0:
        return True
    if (near(keepout[0], box[2]) or near(keepout[2], box[0])) and y_overlap > 1.0:
        return True
    return overlaps(keepout, box)


def check_keepouts(facts):
    before = len(failures)
    for macro in facts["macros"]:
        box = macro["box"]
        pin_y = box[1] if macro["orient"] == "R0" else box[3]
        edge = [k for k in facts["keepouts"] if near(k[0], box[0]) and near(k[2], box[2])
                and (near(k[3], pin_y) if macro["orient"] == "R0" else near(k[1], pin_y))]
        if not edge:
            fail(f"{macro['name']} has no keep-out along its pin edge")
        # The blockage over the whole table cluster, gaps included, holds the macro inside it
        cover = [k for k in facts["keepouts"] if k[0] <= box[0] + 1e-3 and k[1] <= box[1] + 1e-3
                 and k[2] >= box[2] - 1e-3 and k[3] >= box[3] - 1e-3]
        other = [k for k in facts["keepouts"] if k not in edge and k not in cover and touches(k, box)]
        if other:
            fail(f"{macro['name']} has a keep-out on an edge without pins")
    blocked = [m["box"] for m in facts["macros"]] + facts["keepouts"]
    intruders = [name for name, master, box in facts["cells"] if any(overlaps(box, b) for b in blocked)]
    if intruders:
        fail(f"{len(intruders)} cells inside a macro or keep-out, first {intruders[0]}")
    if len(failures) == before:
        ok(f"{len(facts['keepouts'])} keep-outs, each on a pin edge or over the table cluster, and no cell inside a macro or keep-out")


def pin_side(pin, die):
    box = pin["box"]
    if near(box[0], die[0]):
        return "west"
    if near(box[2], die[2]):
        return "east"
    if near(box[1], die[1]):
        return "south"
    if near(box[3], die[3]):
        return "north"
    return "inside"


def expected_side(name):
    if name.startswith("west_"):
        return "west"
    if name.startswith("east_"):
        return "east"
    if name.startswith("seq_"):
        return "north"
    return "south"


def lane_of(name, lane_width):
    match = re.match(r"west_(valid|sample)\[(\d+)\]", name)
    if not match:
        return 0
    bit = int(match.group(2))
    return bit if match.group(1) == "valid" else bit // lane_width


def check_pins(facts, places, base_height):
    before = len(failures)
    die = facts["die"]
    ceiling = 0.69 * base_height
    signals = [p for p in facts["pins"] if p["type"] not in ("POWER", "GROUND")]
    samples = [p for p in signals if p["name"].startswith("west_sample[")]
    valids = [p for p in signals if p["name"].startswith("west_valid[")]
    lane_width = max(1, len(samples) // max(1, len(valids)))
    lanes = len(valids)
    for pin in signals:
        name = pin["name"]
        side = pin_side(pin, die)
        if side != expected_side(name):
            fail(f"pin {name} is on the {side} edge, the plan puts it {expected_side(name)}")
            continue
        if pin["layer"] not in SIGNAL_LAYERS:
            fail(f"pin {name} is on {pin['layer']}")
        low, high = pin["box"][1], pin["box"][3]
        if side in ("west", "east") and (low < places["south_top"] - 1e-3 or high > ceiling + 1e-3):
            fail(f"pin {name} at {low:.2f} um lies outside {places['south_top']:.2f} to {ceiling:.2f} um (0.69 of the base height)")
        if side == "west":
            lane = lane_of(name, lane_width)
            if lane < lanes // 2 and high > places["cluster"][0] + 1e-3:
                fail(f"pin {name} of lane {lane} lies above the table cluster's bottom")
            if lane >= lanes // 2 and low < places["cluster"][1] - 1e-3:
                fail(f"pin {name} of lane {lane} lies below the table cluster's top")
        gap = places["north_gap"] if side == "north" else places["south_gap"]
        if side in ("north", "south") and (pin["box"][0] < gap[0] - 1e-3 or pin["box"][2] > gap[1] + 1e-3):
            fail(f"pin {name} lies outside the gap between the {side} state SRAMs")
    if len(failures) == before:
        ok(f"{len(signals)} signal pins on their sides, west and east below {ceiling:.1f} um, lanes around the table cluster")


def check_supply(facts, root):
    before = len(failures)
    for net, layer, count in facts["swires"]:
        if layer == "TopMetal2":
            fail(f"{net} has {count} wires on TopMetal2, which belongs to the chip")
        elif layer not in SUPPLY_LAYERS and net in ("VDD", "VSS"):
            fail(f"{net} has {count} stripes on {layer}; the grid uses Metal1, Metal5 and TopMetal1")
    for net in ("VDD", "VSS"):
        layers = {layer for name, layer, count in facts["swires"] if name == net}
        if not {"Metal1", "Metal5", "TopMetal1"} <= layers:
            fail(f"{net} lacks stripes on {sorted({'Metal1', 'Metal5', 'TopMetal1'} - layers)}")
        pins = [p for p in facts["pins"] if p["name"] == net]
        if not pins or any(p["layer"] != "TopMetal1" for p in pins):
            fail(f"{net} pins must all be on TopMetal1, found {sorted({p['layer'] for p in pins})}")

    # Hold the flow settings to the routing and supply layers
    with open(os.path.join(root, "flow", "config.mk")) as handle:
        config = handle.read()
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        match = re.search(r"^export\s+%s\s*=\s*(\S+)" % key, config, re.M)
        if not match or match.group(1) not in SIGNAL_LAYERS:
            fail(f"flow/config.mk sets {key} to {match.group(1) if match else 'nothing'}, not Metal1 to Metal5")
    with open(os.path.join(root, "flow", "fastroute.tcl")) as handle:
        for layers in re.findall(r"-(?:signal|clock)\s+(\S+)", handle.read()):
            if any(layer not in SIGNAL_LAYERS for layer in layers.split("-")):
                fail(f"flow/fastroute.tcl routes on {layers}")
    with open(os.path.join(root, "floorplan", "pdn.tcl")) as handle:
        if "TopMetal2" in handle.read():
            fail("floorplan/pdn.tcl names TopMetal2")
    if len(failures) == before:
        ok("supply on Metal1, Metal5 and TopMetal1 with TopMetal1 pins, nothing on TopMetal2, signals on Metal1 to Metal5")


def synchronizer_paths(listing):
    with open(listing) as handle:
        return [line.strip() + "." for line in handle if line.strip()]


def check_chains(facts, netlist, core_chains):
    before = len(failures)
    chains = facts["chains"]
    if len(chains) != core_chains + 1:
        fail(f"{len(chains)} scan chains, plan {core_chains + 1}")
        return
    on_chain = {}
    for index, (length, end) in sorted(chains.items()):
        if end != f"scan_out[{index}]":
            fail(f"chain {index} ends at {end} after {length} flops, not at scan_out[{index}]")
        clock = "clk_core" if index < core_chains else "clk_csr"
        roots = {root for name, root in facts["links"].get(index, [])}
        if roots != {clock}:
            fail(f"chain {index} has flops clocked from {sorted(roots)}, plan {clock} only")
        for name, root in facts["links"].get(index, []):
            on_chain[name] = on_chain.get(name, 0) + 1
    lengths = [chains[i][0] for i in range(core_chains)]
    if lengths and max(lengths) - min(lengths) > 1:
        fail(f"core chains are unbalanced, {min(lengths)} to {max(lengths)} flops")
    for name, master in facts["flops"]:
        if not master.startswith("sg13g2_sdfrbpq_"):
            fail(f"{name} is {master}, not a scan flop")
        elif on_chain.get(name, 0) != 1:
            fail(f"{name} is on {on_chain.get(name, 0)} chains")
    paths = synchronizer_paths(netlist)
    if not paths:
        fail(f"no synchronizer instances listed in {netlist}")
    for index in chains:
        links = facts["links"].get(index, [])
        if links:
            flat = links[-1][0].replace("\\", "").replace("/", ".")
            if any(flat.startswith(path) for path in paths):
                fail(f"chain {index} ends on synchronizer flop {links[-1][0]}")
    if len(failures) == before:
        ok(f"{len(chains)} chains, core lengths {min(lengths)} to {max(lengths)}, register chain {chains[core_chains][0]}, "
           f"{len(facts['flops'])} scan flops each on one chain, no chain ends in a synchronizer")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed pce database to the floorplan and scan plan")
    parser.add_argument("build", help="build folder of the run, such as build/flow")
    parser.add_argument("--database", default="results/ihp-sg13g2/pce/base/3_place.odb")
    parser.add_argument("--revision", choices=("base", "trim"), default="base")
    parser.add_argument("--cell-area", help="file with the synthesized standard-cell area S", default=None)
    parser.add_argument("--chains", type=int, default=8, help="core chains")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    database = os.path.join(args.build, args.database)
    geometry_path = os.path.join(args.build, "floorplan", "geometry.json")
    area_path = args.cell_area or os.path.join(args.build, "cell_area.txt")
    netlist = os.path.join(args.build, "synchronizers.txt")
    for path in (database, geometry_path, area_path, netlist):
        if not os.path.exists(path):
            sys.exit(f"check_floorplan: FAIL missing {path}")
    with open(geometry_path) as handle:
        geometry = json.load(handle)
    with open(area_path) as handle:
        cell_area = float(handle.read().split()[0])

    print(f"check_floorplan: reading {database}")
    facts = parse(dump(database, root))
    die_height = facts["die"][3] - facts["die"][1]
    base_height = geometry["base_die_height"]
    if args.revision == "base" and not near(die_height, base_height, 0.01):
        fail(f"die is {die_height:.2f} um high, the base outline {base_height:.2f}")
    if args.revision == "trim" and (base_height - die_height) < 0.08 * base_height - 0.01:
        fail(f"the trim takes {base_height - die_height:.2f} um, less than 8% of {base_height:.2f} um")

    print("check_floorplan: utilization")
    check_utilization(facts, cell_area, args.revision)
    print("check_floorplan: macros")
    places = check_macros(facts)
    print("check_floorplan: keep-outs")
    check_keepouts(facts)
    if places:
        print("check_floorplan: pins")
        check_pins(facts, places, base_height)
    print("check_floorplan: supply and routing layers")
    check_supply(facts, root)
    print("check_floorplan: scan chains")
    check_chains(facts, netlist, args.chains)

    if failures:
        print(f"check_floorplan: FAILED, {len(failures)} problems")
        sys.exit(1)
    print("check_floorplan: PASSED")


if __name__ == "__main__":
    main()
