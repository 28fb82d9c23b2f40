#!/usr/bin/env python3
"""Compare the net capacitances of two SPEF files of the same design.

Prints the total capacitance of each, the change, and the nets whose total capacitance grew most. Used
for the fill study: the same database's extraction without and with fill.

Usage: spef_compare.py BEFORE.spef AFTER.spef [--top N]
Fails when a file cannot be read, holds no net, or the two hold different nets.
"""
import argparse
import re
import sys

UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6}


def read_spef(path):
    """Return {net name: total capacitance in fF}."""
    names = {}
    nets = {}
    scale = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * UNITS[unit.upper()] / 1e-15
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                match = re.match(r"(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2)
                else:
                    in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                if len(fields) < 3:
                    raise ValueError(f"{path}: unreadable line: {line.strip()}")
                nets[names.get(fields[1], fields[1])] = float(fields[2])
    if scale is None:
        raise ValueError(f"{path}: no *C_UNIT line")
    if not nets:
        raise ValueError(f"{path}: no *D_NET")
    return {name: value * scale for name, value in nets.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", type=int, default=10)
    args = parser.parse_args()
    try:
        before = read_spef(args.before)
        after = read_spef(args.after)
    except (OSError, ValueError, KeyError) as error:
        print(f"SPEF FAIL: {error}")
        return 1
    if set(before) != set(after):
        print(f"SPEF FAIL: the files hold different nets ({len(set(before) ^ set(after))} differ)")
        return 1
    total_before = sum(before.values())
    total_after = sum(after.values())
    print(f"nets: {len(before)}")
    print(f"total capacitance: {total_before / 1000:.3f} pF before, {total_after / 1000:.3f} pF after, "
          f"{100 * (total_after - total_before) / total_before:+.2f}%")
    changed = sum(1 for name in before if abs(after[name] - before[name]) > 1e-6)
    print(f"nets whose capacitance changed: {changed}")
    gains = sorted(before, key=lambda name: after[name] - before[name], reverse=True)[:args.top]
    print(f"nets that gained most (fF before, after, gain):")
    for name in gains:
        print(f"  {name}: {before[name]:.2f} {after[name]:.2f} {after[name] - before[name]:+.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
