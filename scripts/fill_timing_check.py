#!/usr/bin/env python3
"""Timing with the fill in, estimated: sign-off's slack plus what the fill adds in the flow's extraction.

Sign-off's extraction leaves the database's fill out, so its setup and hold slack are those of the
block without fill. flow/fill_estimate.tcl extracts the filled database twice with the flow's own RC
model, once with the fill taken out and once with each fill shape drawn as a ground wire (the
pessimistic case), at the slow corner for setup and at the fast corner for hold. This check adds the
difference between the two to sign-off's worst setup and hold slack, and passes when both estimates
are at least zero. The figures are estimates: one RC model, and grounded rather than floating fill.

Usage: fill_timing_check.py SIGNOFF_REPORT.json ESTIMATE_FOLDER
ESTIMATE_FOLDER holds none_slow.log, ground_slow.log, none_fast.log and ground_fast.log.
"""
import json
import os
import re
import sys


def worst_slack(path, kind):
    """The 'worst slack max' or 'worst slack min' figure of one estimate log."""
    with open(path) as handle:
        text = handle.read()
    if "FILL_ESTIMATE FAIL" in text:
        raise ValueError(f"{path}: the estimate failed")
    found = re.findall(rf"^worst slack {kind} (-?[0-9.]+)", text, re.M)
    if len(found) != 1:
        raise ValueError(f"{path}: {len(found)} 'worst slack {kind}' lines, expected one")
    return float(found[0])


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    report_path, folder = sys.argv[1:]
    try:
        with open(report_path) as handle:
            figures = json.load(handle)["figures"]
        setup = float(figures["setup_slack_ns"])
        hold = float(figures["hold_slack_ns"])
        setup_delta = worst_slack(os.path.join(folder, "ground_slow.log"), "max") - \
            worst_slack(os.path.join(folder, "none_slow.log"), "max")
        hold_delta = worst_slack(os.path.join(folder, "ground_fast.log"), "min") - \
            worst_slack(os.path.join(folder, "none_fast.log"), "min")
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FILL TIMING FAIL: {type(error).__name__}: {error}")
        return 1
    estimates = {"setup": (setup, setup_delta), "hold": (hold, hold_delta)}
    failed = False
    for kind, (slack, delta) in estimates.items():
        estimate = slack + delta
        print(f"{kind}: sign-off {slack:+.3f} ns, fill as ground in the flow's extraction {delta:+.3f} ns, "
              f"estimate {estimate:+.3f} ns")
        if estimate < 0:
            print(f"FILL TIMING FAIL: {kind} estimated at {estimate:+.3f} ns with the fill in")
            failed = True
    if failed:
        return 1
    print("FILL TIMING PASS: setup and hold stay at zero or more with the fill drawn as ground (estimate)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
