#!/usr/bin/env python3
"""Hand-off views check"""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
CLOCKS = ["clk_core", "clk_csr"]
SHOWN_OUTPUTS = ["east_data[0]", "seq_ready", "csr_rdata[0]"]
SHOWN_INPUTS = ["west_sample[0]", "east_ready", "csr_wdata[0]"]
BUILT_ONLY = ["pce.odb", "pce.def", "pce.gds", "pce.v", "pce_func.sdc", "pce_shift.sdc"] + [
    f"pce_{corner}.spef" for corner in CORNERS]


def parse_group(text, start):
    """Parse the body of a Liberty group from text[start:], up to its closing brace."""
    group = {"attributes": {}, "groups": []}
    token = re.compile(r'\s*(?:/\*.*?\*/|(\})|([\w.]+)\s*\(([^)]*)\)\s*(\{|;)?|([\w.]+)\s*:\s*([^;]*);)', re.S)
    position = start
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise ValueError(f"unreadable Liberty near: {text[position:position + 60]!r}")
        position = match.end()
        if match.group(1):
            return group, position
        if match.group(2):
            name, argument, opening = match.group(2), match.group(3).strip().strip('"'), match.group(4)
            if opening == "{":
                child, position = parse_group(text, position)
                child.update(kind=name, name=argument)
                group["groups"].append(child)
            else:
                group["attributes"][name] = argument
        elif match.group(5):
            group["attributes"][match.group(5)] = match.group(6).strip().strip('"')
    return group, position


def first_value(table):
    return float(table["attributes"]["values"].strip('"').split(",")[0])


def read_liberty(path):
    """Return {pin: [(related pin, timing type, {table kind: first value})]} of cell pce."""
    text = path.read_text()
    library, _ = parse_group(text, 0)
    cells = [group for top in library["groups"] for group in top["groups"] if group["kind"] == "cell"]
    cell = next((group for group in cells if group["name"] == "pce"), None)
    if cell is None:
        raise ValueError(f"{path.name} has no cell pce")
    pins = {}
    for group in cell["groups"]:
        members = group["groups"] if group["kind"] == "bus" else [group]
        for pin in members:
            if pin["kind"] != "pin":
                continue
            arcs = []
            for timing in pin["groups"]:
                tables = {table["kind"]: first_value(table) for table in timing["groups"]}
                arcs.append((timing["attributes"].get("related_pin", "").strip('"'),
                             timing["attributes"].get("timing_type", ""), tables))
            pins[pin["name"]] = arcs
    return pins


def read_lef(path):
    """Return (signal pins, {supply pin: layers}, obstructed layers) of macro pce."""
    text = path.read_text()
    if not re.search(r"^MACRO pce$", text, re.M) or "CLASS BLOCK ;" not in text:
        raise ValueError(f"{path.name} has no block macro pce")
    signals, supplies = set(), {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        layers = set(re.findall(r"LAYER (\S+) ;", body))
        if re.search(r"USE (POWER|GROUND) ;", body):
            supplies[name] = layers
        else:
            signals.add(name)
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    obstructed = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
    return signals, supplies, obstructed


def worst(arcs, related, kinds, types):
    values = [value for pin, timing_type, tables in arcs if pin == related and timing_type in types
              for kind, value in tables.items() if kind in kinds]
    return max(values) if values else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="views of one revision")
    parser.add_argument("--built", action="store_true", help="require the views that are not committed too")
    arguments = parser.parse_args()
    folder = arguments.folder
    faults = []

    # Read the abstract and the three models
    print(f"views check: {folder}")
    lef = folder / "pce.lef"
    libraries = {corner: folder / f"pce_{corner}.lib" for corner in CORNERS}
    for path, mark in [(lef, "# make views")] + [(path, "/* make views") for path in libraries.values()]:
        if not path.is_file():
            print(f"VIEWS CHECK FAIL: {path} is missing")
            return 1
        if not path.read_text().startswith(mark):
            faults.append(f"{path.name} does not begin with the command that wrote it")
    signals, supplies, obstructed = read_lef(lef)
    models = {corner: read_liberty(path) for corner, path in libraries.items()}
    print(f"views check: pce.lef has {len(signals)} signal pins, supplies {sorted(supplies)}, "
          f"obstructions on {', '.join(sorted(obstructed))}")

    # Check the abstract's layers
    if sorted(supplies) != ["VDD", "VSS"] or any(layers != {"TopMetal1"} for layers in supplies.values()):
        faults.append(f"supply pins are not VDD and VSS on TopMetal1 alone: {supplies}")
    expected = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
    if obstructed != expected:
        faults.append(f"obstructions on {sorted(obstructed)}, expected {sorted(expected)}")

    # Check that every model has the abstract's pins
    for corner, pins in models.items():
        names = set(pins) - set(supplies)
        if names != signals:
            faults.append(f"{corner} model pins differ from the abstract: {sorted(names ^ signals)[:6]}")

    # Compare corners: every latency and clock-to-output must fall from slow to typical to fast.
    # Setup and hold figures are differences of such delays, so they are only printed.
    rows = []
    for clock in CLOCKS:
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            rows.append((f"{clock} {kind.split('_')[0]} latency, rising edge", [
                worst(models[corner][clock], "", {"cell_rise"}, {kind}) for corner in CORNERS]))
    outputs = sorted(pin for pin, arcs in models[CORNERS[0]].items()
                     if any(timing_type == "rising_edge" for _, timing_type, _ in arcs))
    inputs = sorted(pin for pin, arcs in models[CORNERS[0]].items()
                    if any(timing_type == "setup_rising" for _, timing_type, _ in arcs))
    for pin in outputs:
        for clock in CLOCKS:
            rows.append((f"{pin} clock-to-output from {clock}", [
                worst(models[corner][pin], clock, {"cell_rise", "cell_fall"}, {"rising_edge"}) for corner in CORNERS]))
    for pin in inputs:
        for clock in CLOCKS:
            rows.append((f"{pin} setup to {clock}", [
                worst(models[corner][pin], clock, {"rise_constraint", "fall_constraint"}, {"setup_rising"})
                for corner in CORNERS]))
    compared = 0
    for label, values in rows:
        if None in values:
            if any(value is not None for value in values):
                faults.append(f"{label} is missing at some corners: {values}")
            continue
        if "setup" in label:
            continue
        compared += 1
        slow, typical, fast = values
        if not fast < typical < slow:
            faults.append(f"{label} is not faster at each faster corner: slow {slow:.3f}, typ {typical:.3f}, fast {fast:.3f} ns")
    print(f"views check: compared {compared} figures across the corners")

    # Print a few figures
    print(f"{'figure (ns)':46s}" + "".join(f"{corner:>18s}" for corner in CORNERS))
    for label, values in rows:
        shown = label.split(" ")[0] in SHOWN_OUTPUTS + SHOWN_INPUTS + CLOCKS
        if shown and None not in values:
            print(f"{label:46s}" + "".join(f"{value:18.3f}" for value in values))

    # Check the views that stay in the build folder
    if arguments.built:
        for name in BUILT_ONLY:
            if not (folder / name).is_file() or (folder / name).stat().st_size == 0:
                faults.append(f"{name} is missing or empty")

    for fault in faults[:10]:
        print(f"VIEWS CHECK FAIL: {fault}")
    if len(faults) > 10:
        print(f"VIEWS CHECK FAIL: {len(faults) - 10} more faults of the same kinds")
    if faults:
        return 1
    print("views check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
