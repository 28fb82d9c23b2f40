# Pin comparison of the base and trimmed pce
#
# Run under OpenROAD's Python, which has the odb module:
#   openroad -python -exit -no_splash scripts/compare_pins.py BASE.odb TRIM.odb

import sys

try:
    import odb
except ImportError:
    print("compare_pins: no odb module; run it with openroad -python")
    print("FAIL")
    sys.exit(2)


def read_pins(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        print(f"compare_pins: cannot read {path}")
        print("FAIL")
        sys.exit(2)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = block.getDbUnitsPerMicron()
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        pins[bterm.getName()] = sorted(shapes)
    outline = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    return pins, outline, scale


def edge(shapes, outline):
    if len(shapes) != 1:
        return "none"
    _, x0, y0, x1, y1 = shapes[0]
    if x0 == outline[0]:
        return "west"
    if x1 == outline[2]:
        return "east"
    if y0 == outline[1]:
        return "south"
    if y1 == outline[3]:
        return "north"
    return "inside"


def describe(shapes, scale):
    if not shapes:
        return "-"
    return "; ".join(f"{layer} ({x0 / scale:.3f}, {y0 / scale:.3f}) ({x1 / scale:.3f}, {y1 / scale:.3f})"
                     for layer, x0, y0, x1, y1 in shapes)


def main():
    if len(sys.argv) != 3:
        print("usage: openroad -python -exit -no_splash compare_pins.py BASE.odb TRIM.odb")
        print("FAIL")
        sys.exit(2)
    print(f"compare_pins: base {sys.argv[1]}")
    base, base_outline, scale = read_pins(sys.argv[1])
    print(f"compare_pins: trimmed {sys.argv[2]}")
    trim, trim_outline, trim_scale = read_pins(sys.argv[2])
    failures = []
    if trim_scale != scale:
        failures.append(f"database units differ: {scale} and {trim_scale}")

    # The trimmed die loses height at the north edge only
    drop = base_outline[3] - trim_outline[3]
    print(f"compare_pins: base die {base_outline[2] / scale:.3f} x {base_outline[3] / scale:.3f} um, "
          f"trimmed die {trim_outline[2] / scale:.3f} x {trim_outline[3] / scale:.3f} um")
    if base_outline[:3] != trim_outline[:3]:
        failures.append("the die moved at its west, south or east edge")
    if drop <= 0:
        failures.append("the trimmed die is not lower than the base die")

    # Compare every pin: kept edges exactly, the north edge lowered by the strip
    rows = []
    for name in sorted(set(base) | set(trim)):
        before = base.get(name, [])
        after = trim.get(name, [])
        side = edge(before, base_outline)
        if not before or not after:
            result = "missing"
        elif side in ("west", "east", "south"):
            result = "same" if before == after and edge(after, trim_outline) == side else "moved"
        elif side == "north":
            lowered = [(layer, x0, y0 - drop, x1, y1 - drop) for layer, x0, y0, x1, y1 in before]
            result = "lowered" if lowered == after and edge(after, trim_outline) == "north" else "moved"
        else:
            result = f"not on an edge ({side})"
        rows.append((side, name, before, after, result))
        if result not in ("same", "lowered"):
            failures.append(f"{name}: {result}")

    # North pins in the same order along the new edge
    def north_order(pins, outline):
        items = [(shapes[0][1], name) for name, shapes in pins.items() if edge(shapes, outline) == "north"]
        return [name for _, name in sorted(items)]
    if north_order(base, base_outline) != north_order(trim, trim_outline):
        failures.append("the north pins are not in the base order")

    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    rows.sort(key=lambda row: (order.get(row[0], 4), row[2][0][2] if row[0] in ("west", "east") and row[2] else
                               row[2][0][1] if row[2] else 0))
    width = max(len(row[1]) for row in rows) if rows else 4
    print(f"{'edge':6} {'pin':{width}} {'base':52} {'trimmed':52} result")
    for side, name, before, after, result in rows:
        print(f"{side:6} {name:{width}} {describe(before, scale):52} {describe(after, scale):52} {result}")

    counts = {}
    for side, _, _, _, result in rows:
        counts.setdefault(side, 0)
        counts[side] += 1
    print("compare_pins: " + ", ".join(f"{counts[side]} {side}" for side in sorted(counts, key=lambda s: order.get(s, 4))))
    print(f"compare_pins: north edge lowered by {drop / scale:.3f} um")
    for failure in failures:
        print(f"compare_pins: {failure}")
    if failures:
        print(f"FAIL: {len(failures)} differences")
        sys.exit(1)
    print("PASS: west, south and east pins unchanged; north pins in order on the new edge")


main()
