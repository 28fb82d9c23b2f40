#!/usr/bin/env python3
"""Density result of one revision's filled GDS, from a sign-off run with the kit's density rules.

Reads the report.json of `signoff run signoff/pce_density.toml --only drc` (or pce_trim_density.toml)
and lists every density rule of the kit's deck with its result. It passes when the drc group ran and
no rule of the block's own layers (Activ, GatPoly, Metal1 to Metal5, TopMetal1) failed, and when the
global TopMetal2 minimum (TM2.c) failed as it must on a block without TopMetal2: TopMetal2 over the
block is the chip's, and a TM2.c that does not fail means that the density rules did not run or that
the block draws TopMetal2. Any other failed item of the drc group (a main-deck rule) fails the check too.

Usage: density_check.py REPORT.json [--table FILE]
"""
import argparse
import json
import sys

# Density rules of the kit's deck (SG13G2 Layout Rules, sections 5.6, 5.9, 5.16, 5.17, 5.18, 5.22 and
# 5.25): rule, layer, what it bounds
BLOCK_RULES = [
    ("AFil.g", "Activ", "global minimum 35%"),
    ("AFil.g1", "Activ", "global maximum 55%"),
    ("AFil.g2", "Activ", "minimum 25% in any 800 x 800 um window"),
    ("AFil.g3", "Activ", "maximum 65% in any 800 x 800 um window"),
    ("GFil.g", "GatPoly", "global minimum 15%"),
    ("M1.j", "Metal1", "global minimum 35%"),
    ("M1.k", "Metal1", "global maximum 60%"),
] + [
    (f"M{n}.{r}", f"Metal{n}", text)
    for n in range(2, 6)
    for r, text in (("j", "global minimum 35%"), ("k", "global maximum 60%"))
] + [
    (f"M{n}Fil.{r}", f"Metal{n}", text)
    for n in range(1, 6)
    for r, text in (("h", "minimum 25% in any 800 x 800 um window"), ("k", "maximum 75% in any 800 x 800 um window"))
] + [
    ("TM1.c", "TopMetal1", "global minimum 25%"),
    ("TM1.d", "TopMetal1", "global maximum 70%"),
]
CHIP_RULES = [
    ("TM2.c", "TopMetal2", "global minimum 25%"),
    ("TM2.d", "TopMetal2", "global maximum 70%"),
]
# The chip's rule that must fail on a block that draws no TopMetal2
CHIP_MUST_FAIL = "TM2.c"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--table", help="write the rule table here too")
    args = parser.parse_args()

    failures = []
    try:
        with open(args.report) as f:
            report = json.load(f)
        drc = report["checks"]["drc"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"DENSITY FAIL: cannot read the drc group of {args.report}: {type(error).__name__}: {error}")
        return 1
    # open: failures that signoff/pending lists; each rule is judged below all the same
    if drc.get("status") not in ("pass", "fail", "open"):
        failures.append(f"the drc group ended with status {drc.get('status')!r}")
    items = drc.get("items") or []
    if not items:
        failures.append("the drc group has no items")
    failed = {}
    for item in items:
        if item.get("status") != "pass":
            failed[item.get("name", "")] = item.get("text", "")

    known = {f"rule/{rule}" for rule, _, _ in BLOCK_RULES + CHIP_RULES}
    lines = [f"{'rule':10} {'layer':10} {'result':7} bound"]
    for rule, layer, bound in BLOCK_RULES:
        name = f"rule/{rule}"
        result = "FAIL" if name in failed else "pass"
        lines.append(f"{rule:10} {layer:10} {result:7} {bound}")
        if name in failed:
            failures.append(f"{name} on the block's {layer}: {failed[name]}")
    for rule, layer, bound in CHIP_RULES:
        name = f"rule/{rule}"
        result = "fail" if name in failed else "pass"
        lines.append(f"{rule:10} {layer:10} {result:7} {bound} (the chip's)")
    if f"rule/{CHIP_MUST_FAIL}" not in failed:
        failures.append(f"rule/{CHIP_MUST_FAIL} did not fail: the density rules did not run, or the block "
                        "draws TopMetal2")
    for name, text in failed.items():
        if name not in known:
            failures.append(f"{name} failed: {text}")

    table = "\n".join(lines)
    print(table)
    if args.table:
        with open(args.table, "w") as f:
            f.write(table + "\n")
    for failure in failures:
        print(f"DENSITY FAIL: {failure}")
    if failures:
        return 1
    print(f"DENSITY PASS: every density rule of the block's layers passed ({len(BLOCK_RULES)} rules); "
          f"{CHIP_MUST_FAIL} failed, TopMetal2 being the chip's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
