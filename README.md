# Kushtia-PCE

The phase-coherence engine of a four-port vector network analyzer's receiver
ASIC. It takes eight real IF receivers (reference and test of each port) from
the ADC on four lanes, mixes them to baseband with one NCO per lane,
integrates one complex result per receiver and sweep point, and keeps the
four ports phase-coherent with one tracking loop per port and a common drift
term from the source port. Records leave on a 64-bit valid/ready link. It is
one flat block in IHP SG13G2 at 115 MHz with eight SRAM macros.

![Trial routed layout of the base revision](runs/route-pipelined.png)

## Targets and results

Figures are from the commit and run named in each row. Timing is at the slow
corner (1.08 V, 125 C) with 5% OCV and the specification's uncertainty, with
ideal clocks and placement parasitics, because no routed database with timing
repair exists yet. Commit 0067c56 carries the same RTL as 814ba1d.

| target (specification) | result | status | from |
|---|---|---|---|
| 4 samples per cycle in the sustained workload | 4.000 | met | bench `workload`, `signoff --only bench`, commit 640767b |
| last sample to last record beat within 17 cycles, the same for every point | 16 cycles for every point and valid pattern | met | bench `workload` and `sparse`, commit 640767b |
| correction within 12 cycles of a reference sample | 8 edges, held by the RTL assertion `correction_deadline` | met | every bench run, commit 640767b |
| core clock 115 MHz (8.695 ns), placement target of 5% of the period (-0.43 ns) | WNS +0.022 ns, TNS 0 | met at placement | runs/place-wrapped.rst, commit 0067c56 |
| trimmed outline at placement | WNS -0.127 ns, TNS -0.427 ns | within the placement target | runs/place-wrapped.rst |
| hold, both corners | -0.087 ns with ideal clocks, at SRAM inputs | open until the clock tree (design review R13) | runs/place-wrapped.rst |
| planned size: at most 96,000 logic cells in the synthesized netlist | 89,429 | met | runs/place-wrapped.rst |
| register clock 50 MHz, scan shift 20 MHz | constrained and checked by `signoff --early`, not yet timed on a tree | open | `make signoff-early` |
| full scan, nine chains | all 9,741 flops on nine chains, every chain shifts at its traced length | met at placement | `make scan-check` on the placement of runs/place-pipelined.rst |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | floorplan and supply checks pass | met at placement | `make check-floorplan`, `make ci-flow-checks` |
| routing | trial route without timing repair: 0 overflow, 0 router violations, 0 opens, 0 shorts, 0 antenna faults (`signoff --only placement,macros,grid,routing,antenna`) | met on the trial | runs/route-pipelined.rst, placement of 814ba1d |
| static IR drop within 3% per rail | flow estimate on the trial route: 8.14% on VDD, 10.84% on VSS | missed, grid to be reworked | runs/route-pipelined.rst |
| outline about 1.6:1 at 47% starting utilization | 47% by the plan's definition on the trial outline, to be fixed at RTL freeze | open | runs/place-wrapped.rst |
| both revisions signed off, three edges' pins unchanged | not run | open | |

Verification: all eleven bench runs pass, the mutation check catches 30 of 30
mutants and 20 of 20 in control logic, and the runs cover 98.9% of the RTL's
lines and 97.8% of its branches (`signoff --only mutants,coverage`, commit
640767b). CI (`.ci/run`) passed in 26.3 minutes at eight threads on a clean
clone of commit f10c9f3.

The design is not signed off. No `signoff run` in full has been made: the only
routed database so far is a trial that skipped every timing repair. Every
check that is open stands in `signoff/pending` with its figure or reason.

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
| `make synth`, `make floorplan`, `make place`, `make place-trim` | the flow stages through placement, base and trimmed outline |
| `make cts`, `make route`, `make finish` | clock tree with the early SRAM clocks, global and detailed route, fill and GDS |
| `make signoff` | rebuilds through GDS, then runs `signoff` in full, the scan shift check, the reset check and the floorplan check |
| `make ci-flow-checks`, `make check-floorplan`, `make signoff-early` | the checks CI runs on the placed design |
| `make scan-check`, `make xcheck` | scan shift through every chain, four-state reset check |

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
