# Kushtia-PCE

The phase-coherence engine of a four-port vector network analyzer's receiver
ASIC. It takes eight real IF receivers (reference and test of each port) from
the ADC on four lanes, mixes them to baseband with one NCO per lane,
integrates one complex result per receiver and sweep point, and keeps the
four ports phase-coherent with one tracking loop per port and a common drift
term from the source port. Records leave on a 64-bit valid/ready link. It is
one flat block in IHP SG13G2 at 115 MHz with eight SRAM macros.

![Routed layout of the base revision after the ECO](runs/route-base.png)

## Status

The base revision is signed off. It has been rebuilt on a clock tree that
gives the port registers leaves of their own (runs/clock-tree.rst) and a
three-round ECO, and the full run on its final database (stage inputs of
commit 8329887) ends in SIGNOFF PASS with `signoff/pending` empty, with the
static IR drop read at the chip grid's feed points. Its figures are
recorded in runs/signoff.csv (runs/route-base.rst).

The trimmed revision is not signed off. It is now built as an ECO on a copy
of the base revision's final database (`make trim`), with no new synthesis
or scan stitching. A trial on the earlier base database kept every logic
cell, register and scan connection (sign-off's `frozen` check with logic,
pin order and pins, the sequencer pins excepted), kept every west, east and
south pin in place (`make compare-pins`), and passed every sign-off group
it ran after three ECO rounds (logic, placement, macros, grid, routing,
antenna, timing, goals; runs/eco-trim.rst). Power, IR drop, DRC, LVS and
the bench were not run on it. It has not been built on the rebuilt base,
so it has no full sign-off run, record or views yet.

Release 1.0 has not been made.

## Targets and results

The RTL is frozen at commit 814ba1d. The base outline is fixed from its
netlist (core 2,456.64 x 1,534.68 um, die 2,476.80 x 1,557.36 um,
3,857,269 um2). The trimmed revision takes 124.74 um off the north (die
2,476.80 x 1,432.62 um, 3,548,313 um2). Timing figures are from sign-off at
the slow corner (1.08 V, 125 C) with 5% OCV and the specification's
uncertainty, on its own extraction of the routed database, unless a row says
otherwise. The block has one level, so its own timing is the flat timing.

| target (specification) | base revision | trimmed revision | from |
|---|---|---|---|
| 4 samples per cycle in the sustained workload | 4.000 | same RTL | bench `workload`, sign-off of commit 8329887 |
| last sample to last record beat within 17 cycles, the same for every point | 16 cycles | same RTL | bench `workload` and `sparse` |
| correction within 12 cycles of a reference sample | 8 edges, held by the RTL assertion `correction_deadline` | same RTL | every bench run; fails on a late correction (`make check-probes`) |
| core clock 115 MHz (8.695 ns), setup | +0.118 ns | +0.106 ns (trial) | base: sign-off of commit 8329887; trimmed: runs/eco-trim.rst |
| hold, every corner and mode | +0.031 ns; SRAM inputs +0.235 ns slow, +0.032 ns fast | +0.032 ns (trial) | as above, and `make sram-hold` |
| slew, capacitance, fanout, port buffers | no pin over its limit | no pin over its limit (trial, third round) | as above |
| clock skew at the ports, clock slew | 0.195 ns (limit 0.5), 111 ps (limit 150); 0.201 ns on the routed tree before any ECO | 0.438 ns (trial, earlier tree) | as above; runs/clock-tree.rst |
| routing on Metal1 to Metal5 | 0 overflow, 0 router violations, 0 antenna violations | 0 overflow, 0 router violations (trial) | as above |
| DRC, LVS | 0 markers; LVS clean with the SRAMs as black boxes | not run | as above |
| static IR drop within 3% per rail, at the chip grid's feed points | 0.06% VDD, 0.05% VSS (40.0 mW at the typical corner, an estimate) | not run | base: sign-off of commit 8329887 |
| outline: die area | 3,857,269 um2 (goal at most 3,857,270) | 3,548,313 um2 (goal at most 3,548,314) | the outline; sign-off `goals` in the trial |
| planned size: at most 96,000 logic cells | 89,429 (89,444 in sign-off's count) | the same netlist | runs/place-wrapped.rst |
| full scan, nine chains | 9,745 flops, eight chains of 1,207 or 1,208 and one of 88, each shifts at its traced length | the same chains, SCAN PASS (trial) | `make scan-check` on the base's final database |
| pins of the west, east and south edges unchanged, north pins in order | | PASS (trial) | `make compare-pins`, runs/eco-trim.rst |
| signed off | SIGNOFF PASS, stage inputs of commit 8329887 | no | runs/signoff.csv |

Verification: all eleven bench runs pass, the mutation check catches 30 of 30
mutants and 20 of 20 in control logic, and coverage is 98.9% of lines and
97.8% of branches, which CI requires to stay at 90% or more. `make
check-probes` shows each own check failing on a bad input: the reset check on
an RTL copy without one reset, the deadline assertion on a late correction,
the scan check on a swapped, dropped and SCE-tied flop, and the floorplan
check on a flipped SRAM. `make views-check-probe` and `make
compare-pins-probe` do the same for the views check and the pin comparison.

## Size

`LANES` is 4. Trial synthesis counted 101,100 cells at four lanes against the
plan's 37,800, so by the sizing rule `LANES` stays 4 and the planned size is
the measured count (runs/trial-synthesis.rst). After sharing the phase
detectors, a narrower NCO slope product and operator-by-operator mapping, the
synthesized netlist has 89,429 logic cells and 9,745 flip-flops, with a
standard-cell area of 1,397,687 um2. The 24 radix-4 Booth multipliers of the
mixers, the NCO interpolation, the phase detectors and the drift products
make up about half of it.

## Using the repository

The test command is:

    make test

It runs the reference model's unit tests and every testbench run in
Verilator. Other targets:

| target | what it does |
|---|---|
| `make cases` | regenerates the bench cases from the reference model |
| `make signoff-ci` | `signoff` groups that need only the sources: lock, design, bench, mutants, coverage |
| `make synth`, `make floorplan`, `make place` | the flow stages through detailed placement with setup repair |
| `make cts`, `make route`, `make finish` | clock tree with the port register leaves and early SRAM clocks, global and detailed route, fill and GDS |
| `make eco` | three ECO rounds on the routed database against sign-off's parasitics, then report and GDS: the base revision's final database |
| `make trim` | the trimmed revision as an ECO on a copy of the base revision's final database, then its own ECO rounds |
| `make signoff` | rebuilds both revisions, runs `signoff` on each configuration, writes the views, and runs the own checks on each final database |
| `make views` | hand-off views of both revisions (`doc/integration.rst`) |
| `make compare-pins` | the pins of the kept edges of both revisions, compared |
| `make feed-points` | writes the supply feed points that sign-off takes as sources |
| `make sram-hold` | SRAM clock arrivals and hold at every SRAM input, slow and fast corner |
| `make scan-check`, `make xcheck` | scan shift through every chain, four-state reset check |
| `make check-floorplan`, `make signoff-early` | floorplan, scan plan and `signoff --early` on the detailed placement |
| `make global-place`, `make legalize` | the flow through global placement and scan stitching, and a legalized copy without timing repair (CI) |
| `make ci-flow-checks`, `make ci-signoff-early`, `make ci-scan-check`, `make ci-check-floorplan`, `make ci-probes` | the checks CI runs on the global placement and its legalized copy |
| `make check-probes` | runs each own check on a bad input, which it must fail |
| `make place-trim` | a trial placement of the frozen netlist in the trimmed outline (design review R12) |

CI (`.ci/run`) runs `make test`, the sources-only `signoff` groups with
mutants and coverage, the flow through global placement with its checks
(unconstrained endpoint, unmatched constraint, illegal macro, unconnected
supply), `signoff --early`, the scan shift and the floorplan check on the
global placement or its legalized copy, and the probes of every own check.
It took 15.8 minutes at eight threads on this machine (flow pinned to five
CPUs, source checks to three; `PCE_CI_CORES` changes the total). Detailed
placement and its timing repair run in `make place` and `make signoff`, and
so do the scan and floorplan checks on each final database.

`make signoff` takes about six and a half hours from a clean checkout on
this machine: the base through its ECO in about two and a half hours, then
its sign-off beside the trimmed ECO, then the trimmed revision's sign-off.

Tools the project needs, all installed on the machine: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts with the IHP SG13G2 kit,
Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.

## Documents

- `doc/specification.rst`: the plan, with its floorplan, clocking and budgets
- `doc/interface.rst`: everything seen at the ports and registers
- `doc/design_review.rst`: the review findings and what covers each
- `doc/verification.rst`: the test plan
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run records
