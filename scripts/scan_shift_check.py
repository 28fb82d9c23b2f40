#!/usr/bin/env python3
# Scan shift check of pce

import argparse
import collections
import os
import random
import re
import shutil
import subprocess
import sys
import time
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build", "flow", "results", "ihp-sg13g2", "pce", "base")
CHAINS = 9
CORE_CHAINS = 8
SRAMS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]

SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = "sg13g2_slgcp_1"
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
# An escaped bus name keeps its bit select after the space (\sum [21])
NET = r"\\\S+\s(?:\[\d+\])?"

started = time.monotonic()


class CheckFailure(Exception):
    pass


def progress(message):
    print(f"scan: [{time.monotonic() - started:6.1f} s] {message}", flush=True)


def run(command, log, timeout, env=None):
    progress(f"running {os.path.basename(command[0])}, log in {os.path.relpath(log, ROOT)}")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=timeout)
    except FileNotFoundError:
        raise CheckFailure(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckFailure(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        sys.stdout.write("".join(tail))
        raise CheckFailure(f"{os.path.basename(command[0])} exited with {result.returncode}, see {log}")


def require(path, what):
    if not os.path.isfile(path):
        raise CheckFailure(f"{what} {path} not found")
    return path


def net_name(token):
    return re.sub(r"\s+", " ", token.strip())


class Netlist:
    def __init__(self, text, directions):
        self.text = text
        self.instances = {}
        self.assigns = {}
        self.inputs = set()
        self.outputs = set()
        self.drivers = {}

        # read port declarations
        for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
            kind, high, low, name = match.groups()
            bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            (self.inputs if kind == "input" else self.outputs).update(bits)

        # read instances and their pin connections
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
        for match in pattern.finditer(text):
            cell, name = match.group(1), match.group(2)
            if cell in KEYWORDS:
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\(\s*(%s|[^(){}\s]+)\s*\)" % NET, match.group(3)):
                pins[pin.group(1)] = net_name(pin.group(2))
            self.instances[name] = (cell, pins, match.span())
            for pin, net in pins.items():
                if directions.get((cell, pin)) == "OUTPUT":
                    if net in self.drivers:
                        raise CheckFailure(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)

        # read aliases
        for match in re.finditer(r"^\s*assign\s+(%s|\S+)\s*=\s*(%s|[^;\s]+)\s*;" % (NET, NET), text, re.M):
            self.assigns[net_name(match.group(1))] = net_name(match.group(2))

        self.scan_flops = sorted(name for name, (cell, _, _) in self.instances.items() if SCAN_FLOP.match(cell))

    def trace_back(self, net, through_gates=False):
        """Follow a net back through buffers and inverters to a port, a flop's Q or another cell."""
        inverted = False
        seen = set()
        while True:
            if net in seen:
                return ("loop", net, inverted)
            seen.add(net)
            if net in self.inputs:
                return ("port", net, inverted)
            if net in self.assigns:
                net = self.assigns[net]
                continue
            if net not in self.drivers:
                return ("undriven", net, inverted)
            name, pin = self.drivers[net]
            cell, pins, _ = self.instances[name]
            if BUFFER.match(cell):
                net = pins.get("A", "")
            elif INVERTER.match(cell):
                inverted = not inverted
                net = pins.get("A", "")
            elif through_gates and cell == CLOCK_GATE:
                net = pins.get("CLK", "")
            elif SCAN_FLOP.match(cell) and pin == "Q":
                return ("flop", name, inverted)
            else:
                return ("cell", f"{cell} {name}", inverted)


def write_netlist(database, build, netlist_path, pin_path):
    script = os.path.join(build, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(
            "read_db $::env(PCE_DATABASE)\n"
            "write_verilog $::env(PCE_NETLIST)\n"
            "set pins [open $::env(PCE_PIN_LIST) w]\n"
            "foreach lib [[ord::get_db] getLibs] {\n"
            "  foreach master [$lib getMasters] {\n"
            "    foreach mterm [$master getMTerms] {\n"
            "      puts $pins \"[$master getName] [$mterm getName] [$mterm getIoType]\"\n"
            "    }\n"
            "  }\n"
            "}\n"
            "close $pins\n")
    env = dict(os.environ, PCE_DATABASE=database, PCE_NETLIST=netlist_path, PCE_PIN_LIST=pin_path)
    run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4", script],
        os.path.join(build, "write_netlist.log"), 900, env)
    require(netlist_path, "netlist")
    directions = {}
    with open(require(pin_path, "pin list")) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3:
                directions[(words[0], words[1])] = words[2]
    if not directions:
        raise CheckFailure(f"no library pins in {pin_path}")
    return directions


def trace_chains(netlist):
    """Return the chains from scan_in to scan_out, each with its inversion, and the faults found."""
    faults = []
    chains = []
    for index in range(CHAINS):
        kind, name, parity = netlist.trace_back(f"scan_out[{index}]")
        chain = []
        visited = set()
        while kind == "flop" and name not in visited:
            visited.add(name)
            chain.append(name)
            _, pins, _ = netlist.instances[name]
            kind, name, inverted = netlist.trace_back(pins.get("SCD", ""))
            parity ^= inverted
        chain.reverse()
        if kind == "flop":
            faults.append(f"chain {index} runs into a loop at {name}")
        elif kind != "port" or name != f"scan_in[{index}]":
            faults.append(f"chain {index} starts at {kind} {name}, not at scan_in[{index}]")
        chains.append((chain, parity))
    return chains, faults


def check_structure(netlist, chains, stitch_lengths):
    faults = []

    # check that every scan flop sits in exactly one chain
    membership = collections.Counter(name for chain, _ in chains for name in chain)
    missing = [name for name in netlist.scan_flops if membership[name] == 0]
    shared = [name for name, count in membership.items() if count > 1]
    total = sum(len(chain) for chain, _ in chains)
    progress(f"{len(netlist.scan_flops)} scan flops in the netlist, {total} on the traced chains")
    if missing:
        faults.append(f"{len(missing)} scan flops in no chain, first {missing[0]}")
    if shared:
        faults.append(f"{len(shared)} scan flops in two chains, first {shared[0]}")

    # check each chain's clock
    for index, (chain, _) in enumerate(chains):
        expected = "clk_core" if index < CORE_CHAINS else "clk_csr"
        roots = collections.Counter()
        for name in chain:
            _, pins, _ = netlist.instances[name]
            kind, root, inverted = netlist.trace_back(pins.get("CLK", ""), through_gates=True)
            roots[f"{root}{' inverted' if inverted else ''}" if kind == "port" else f"{kind} {root}"] += 1
        if set(roots) != {expected}:
            faults.append(f"chain {index} is clocked from {dict(roots)}, expected {expected} only")

    # compare with the lengths that stitching reported
    for index, (chain, _) in enumerate(chains):
        if index in stitch_lengths and stitch_lengths[index] != len(chain):
            faults.append(f"chain {index} has {len(chain)} flops, stitching reported {stitch_lengths[index]}")
    return faults


def read_stitch_lengths(database, log=None):
    # A log named on the command line must hold the report; the one next to the database may be absent
    # (an ECO's variant has no placement log), and then only the netlist's flop count is compared
    named = log is not None
    if not named:
        log = os.path.join(os.path.dirname(database).replace(os.sep + "results" + os.sep, os.sep + "logs" + os.sep),
                           "3_3_place_gp.log")
    if named:
        require(log, "stitching log")
    lengths = {}
    if os.path.isfile(log):
        with open(log) as handle:
            for line in handle:
                match = re.match(r"scan: chain (\d+) on \w+, (\d+) flops", line)
                if match:
                    lengths[int(match.group(1))] = int(match.group(2))
    if lengths:
        progress(f"stitching reported {len(lengths)} chains in {os.path.relpath(log, ROOT)}")
    elif named:
        raise CheckFailure(f"no stitching report in {log}")
    else:
        progress(f"no stitching report in {log}, so lengths are compared with the netlist's flop count alone")
    return lengths


def inject(netlist, chains, kind):
    """Return a copy of the netlist text with one deliberate chain fault."""
    chain = chains[0][0]
    if len(chain) < 202:
        raise CheckFailure("chain 0 is too short to take an injected fault")
    edits = {}
    first, second = chain[100], chain[200]
    scd = {name: netlist.instances[name][1]["SCD"] for name in (first, second, chain[101])}
    if kind == "swap":
        edits[first] = ("SCD", scd[second])
        edits[second] = ("SCD", scd[first])
        progress(f"inject: SCD of {first} and {second} swapped")
    elif kind == "drop":
        edits[chain[101]] = ("SCD", scd[first])
        progress(f"inject: {first} left out of chain 0")
    else:
        # Tie every hundredth flop's SCE low, since a flop whose D follows its scan neighbour while
        # shifting hides a single tied SCE from any shift test
        tied = chain[100::100]
        for name in tied:
            edits[name] = ("SCE", "1'b0")
        progress(f"inject: SCE of {len(tied)} flops of chain 0 tied low, first {first}")
    text = netlist.text
    for name in sorted(edits, key=lambda item: netlist.instances[item][2][0], reverse=True):
        pin, net = edits[name]
        start, end = netlist.instances[name][2]
        statement = re.sub(r"\.%s\((%s|[^()\s]+)\s*\)" % (pin, NET), lambda _: f".{pin}({net} )", text[start:end])
        text = text[:start] + statement + text[end:]
    return text


def build_models(liberty, build):
    models = os.path.join(build, "cells.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"],
        os.path.join(build, "cells.log"), 300)
    with open(require(models, "cell models")) as handle:
        text = handle.read()
    if CLOCK_GATE in re.findall(r"^module (\w+)", text, re.M):
        raise CheckFailure(f"Liberty now models {CLOCK_GATE}, remove the project's own model from the build")
    return models


def simulate(build, netlist_path, models, lengths):
    sram_folder = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    sources = [models, os.path.join(ROOT, "tests", "scan", "sg13g2_slgcp_1.v")]
    sources += [os.path.join(sram_folder, f"{name}.v") for name in SRAMS]
    sources += [os.path.join(sram_folder, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"), netlist_path,
                os.path.join(ROOT, "tests", "scan", "pce_scan_tb.sv")]
    for source in sources:
        require(source, "simulation source")

    # build the netlist simulator
    objects = os.path.join(build, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY",
         "--top-module", "pce_scan_tb", "--timescale", "1ns/1ps", "-DFUNCTIONAL", "-j", "4", "--Mdir", objects]
        + sources, os.path.join(build, "verilator.log"), 1500)

    # write a distinct random pattern for each chain, longer than the longest chain
    cycles = max(lengths) + 200
    patterns = [[random.Random(1000 + index).getrandbits(1) for _ in range(cycles)] for index in range(CHAINS)]
    pattern_file = os.path.join(build, "patterns.txt")
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[index][cycle]) for index in reversed(range(CHAINS))) + "\n")

    # shift
    trace_file = os.path.join(build, "trace.txt")
    if os.path.exists(trace_file):
        os.remove(trace_file)
    run([os.path.join(objects, "Vpce_scan_tb"), f"+patterns={pattern_file}", f"+trace={trace_file}",
         f"+cycles={cycles}"], os.path.join(build, "simulation.log"), 600)
    with open(require(trace_file, "shift trace")) as handle:
        lines = handle.read().split()
    if len(lines) != cycles or not all(re.fullmatch(r"[01]{%d}" % CHAINS, line) for line in lines):
        raise CheckFailure(f"shift trace holds {len(lines)} lines for {cycles} cycles, or an unknown value")
    observed = [[int(line[CHAINS - 1 - index]) for line in lines] for index in range(CHAINS)]
    return patterns, observed, cycles


def compare(patterns, observed, chains, cycles):
    """A bit that enters at edge k leaves scan_out after edge k + length - 1."""
    faults = []
    for index, (chain, parity) in enumerate(chains):
        length = len(chain)

        def mismatches(delay):
            return sum(observed[index][cycle] != patterns[index][cycle - delay] ^ parity
                       for cycle in range(delay, cycles))

        expected = length - 1
        if expected < 0 or mismatches(expected):
            fits = [delay for delay in range(cycles - 100) if not mismatches(delay)]
            found = f"it fits a length of {fits[0] + 1}" if fits else "no length fits"
            faults.append(f"chain {index} scan_out is not scan_in delayed by {length} edges, {found}")
        else:
            progress(f"chain {index}: scan_out is scan_in delayed by {length} edges"
                     f"{', inverted' if parity else ''}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the placed or routed pce.")
    parser.add_argument("database", nargs="?", default=os.path.join(RESULTS, "3_place.odb"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "scan"))
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2",
                                                          "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--stitch-log", help="placement log with the stitching report that the traced chain "
                        "lengths must match (for a final database, the base revision's 3_3_place_gp.log)")
    parser.add_argument("--inject", choices=["swap", "drop", "sce"],
                        help="put one fault into a copy of the netlist to see the check fail")
    arguments = parser.parse_args()
    database = os.path.abspath(arguments.database)
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)

    require(database, "database")
    require(arguments.liberty, "Liberty")

    # write the netlist without supplies
    progress(f"writing the netlist of {os.path.relpath(database, ROOT)}")
    netlist_path = os.path.join(build, "pce_netlist.v")
    directions = write_netlist(database, build, netlist_path, os.path.join(build, "pins.txt"))
    with open(netlist_path) as handle:
        netlist = Netlist(handle.read(), directions)
    progress(f"{len(netlist.instances)} instances, {len(netlist.scan_flops)} scan flops")
    if not netlist.scan_flops:
        raise CheckFailure("the netlist holds no scan flop")

    # trace the chains, on a faulty copy if asked
    chains, faults = trace_chains(netlist)
    if arguments.inject:
        netlist_path = os.path.join(build, f"pce_netlist_{arguments.inject}.v")
        with open(netlist_path, "w") as handle:
            handle.write(inject(netlist, chains, arguments.inject))
        with open(netlist_path) as handle:
            netlist = Netlist(handle.read(), directions)
        chains, faults = trace_chains(netlist)
    for index, (chain, parity) in enumerate(chains):
        progress(f"chain {index}: {len(chain)} flops traced{', inverted' if parity else ''}")
    faults += check_structure(netlist, chains, read_stitch_lengths(database, arguments.stitch_log))
    for fault in faults:
        progress(f"fault: {fault}")

    # shift through every chain
    models = build_models(arguments.liberty, build)
    patterns, observed, cycles = simulate(build, netlist_path, models, [len(chain) for chain, _ in chains])
    progress(f"shifted {cycles} cycles at 50 ns")
    faults += compare(patterns, observed, chains, cycles)

    if faults:
        raise CheckFailure("; ".join(faults))
    print(f"SCAN PASS: {CHAINS} chains, {sum(len(chain) for chain, _ in chains)} flops")


if __name__ == "__main__":
    try:
        main()
    except CheckFailure as failure:
        print(f"SCAN FAIL: {failure}")
        sys.exit(1)
    except Exception as error:
        traceback.print_exc()
        print(f"SCAN FAIL: {type(error).__name__}: {error}")
        raise SystemExit(1)
