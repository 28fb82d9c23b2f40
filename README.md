# Kushtia-PCE

The phase-coherence engine of a four-port vector network analyzer's receiver
ASIC. It takes eight real IF receivers (reference and test of each port) from
the ADC on four lanes, mixes them to baseband with one NCO per lane,
integrates one complex result per receiver and sweep point, and keeps the
four ports phase-coherent with one tracking loop per port and a common drift
term from the source port. Records leave on a 64-bit valid/ready link. It is
one flat block in IHP SG13G2 at 115 MHz with eight SRAM macros.

![Routed layout of the base revision after the ECO](runs/route-base.png)

## Targets and results

The RTL is frozen at commit 814ba1d. The outline is fixed from its netlist
(core 2,456.64 x 1,534.68 um, die 2,476.80 x 1,557.36 um, 3,857,269 um2);
the trimmed revision takes 124.74 um off the north (die 2,476.80 x
1,432.62 um, 3,548,313 um2).
Timing figures are from sign-off at the slow corner (1.08 V, 125 C) with 5%
OCV and the specification's uncertainty, on its own extraction of the routed
database, unless a row says otherwise. The block has one level, so its own
timing is the flat timing.

| target (specification) | result | status | from |
|---|---|---|---|
| 4 samples per cycle in the sustained workload | 4.000 | met | bench `workload`, full sign-off run (runs/signoff.csv) |
| last sample to last record beat within 17 cycles, the same for every point | 16 cycles | met | bench `workload` and `sparse` |
| correction within 12 cycles of a reference sample | 8 edges, held by the RTL assertion `correction_deadline` | met | every bench run; fails on a late correction (`make check-probes`) |
| core clock 115 MHz (8.695 ns), setup | +0.114 ns | met | full sign-off run, base revision (runs/route-base.rst) |
| hold, every corner and mode | +0.032 ns; SRAM inputs +0.402 ns slow, +0.061 ns fast | met | as above, and `make sram-hold` |
| slew, capacitance, fanout, port buffers | no pin over its limit, every output port buffered | met | as above |
| clock skew at the ports, clock slew | 0.431 ns (limit 0.5), 110 ps (limit 150) | met | as above |
| routing on Metal1 to Metal5 | 0 overflow, 0 router violations, 0 antenna violations, sign-off routing clean | met | as above |
| DRC, LVS | 0 markers; LVS clean with the SRAMs as black boxes | met | as above |
| static IR drop within 3% per rail | 0.09% in sign-off (ideal supplies on the TopMetal1 pins); flow estimate 1.08% VDD, 1.98% VSS (typical activity, an estimate) | met | as above |
| planned size: at most 96,000 logic cells | 89,429 (89,444 in sign-off's count) | met | runs/place-wrapped.rst |
| full scan, nine chains | 9,745 flops, eight chains of 1,207 or 1,208 and one of 88, each shifts at its traced length | met | `make scan-check` on the final database of each revision |
| base revision signed off | SIGNOFF PASS | met | full run of the stage inputs of commit fd0d8f1 (runs/signoff.csv, runs/route-base.rst) |
| trimmed revision signed off (outline 8% shorter from the north) | every group passes on its own figures (setup +0.133 ns, hold +0.026 ns, DRC 0); the verdict is FAIL because `record` compares it with the base revision's figures | open | full run of the stage inputs of commit fd0d8f1 (runs/route-trim.rst) |

The base revision is signed off: `signoff run signoff/pce.toml --record` on
the two-round ECO database ends in SIGNOFF PASS with `signoff/pending`
empty. The figures above come from that run, made on a clean build of the
stage inputs of commit fd0d8f1, whose flow, constraints and RTL are those of
this commit (later commits changed only the floorplan check's chain tracing
and the documents). The trimmed revision has been routed and run through the
whole sign-off, but it is not signed off: it needs a sign-off configuration
and a record of its own, since runs/signoff.csv holds the base revision's
figures.

Verification: all eleven bench runs pass, the mutation check catches 30 of 30
mutants and 20 of 20 in control logic, and coverage is 98.9% of lines and
97.8% of branches, which CI requires to stay at 90% or more. `make
check-probes` shows each own check failing on a bad input: the reset check on
an RTL copy without one reset, the deadline assertion on a late correction,
the scan check on a swapped, dropped and SCE-tied flop, and the floorplan
check on a flipped SRAM.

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
| `make eco`, `make eco-trim` | two ECO rounds on the routed database against sign-off's parasitics, then report and GDS |
| `make sram-hold` | SRAM clock arrivals and hold at every SRAM input, slow and fast corner |
| `make check-probes` | runs each own check on a bad input, which it must fail |
| `make signoff` | rebuilds through GDS and the ECO, then runs `signoff` in full, the scan shift check, the reset check and the floorplan check |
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
