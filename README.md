# Kushtia-PCE

The phase-coherence engine of a four-port vector network analyzer's receiver
ASIC. It takes eight real IF receivers (reference and test of each port) from
the ADC on four lanes, mixes them to baseband with one NCO per lane,
integrates one complex result per receiver and sweep point, and keeps the
four ports phase-coherent with one tracking loop per port and a common drift
term from the source port. Records leave on a 64-bit valid/ready link. It is
one flat block in IHP SG13G2 at 115 MHz with eight SRAM macros.

![Floorplan of the base revision: the four state SRAMs in the corners, the NCO table cluster on the west side and the cells' placement density (red dense, blue sparse) between them; filled final database of the functional ECO, runs/table-write-reset.rst](runs/function-base.png)

## Status

**Release 1.0 is commit 06a25ba, tagged v1.0.** Its RTL had faults that
later runs found, so it is superseded. Commit 6de12df mends three of them:
a point could be accepted while another was armed, a state word written
while the engine was disabled was ignored by the next point of the same
index, and registers of one reset domain read registers that the other
domain's reset clears asynchronously (bench runs `point_queue`,
`state_write` and `reset_phases`, runs/rtl-repairs.rst). Commit 5322f6a
mends a fourth: a core reset that met the edge at which a table SRAM takes
a `TABLE` write could write another table word, because the SRAMs took
address and data from registers that the core reset clears. Those
registers now take no reset, and `reset_phases` sweeps that case, seen
failing on the RTL of 4bee04a (runs/table-write-reset.rst). Commit 10eec41
brings the interface specification up to date.

**Both revisions carry the RTL of commit 5322f6a and are signed off**
(runs/table-write-reset.rst). Their layouts are those of the repaired RTL of
6de12df (runs/rebuild-repaired.rst), brought to the present RTL by a
functional ECO on each routed database (`make function`, `make
function-trim`, eco/function.mk): 46 flops taken out of reset by tie cells,
4 reset buffers removed, 58 nets routed again, then the fill.

- Base revision: **SIGNOFF PASS** (commit 568962e, runs/signoff.csv),
  setup +0.132 ns, hold +0.023 ns, logic proved equal to the present RTL's
  synthesis and to the RTL.
- Trimmed revision: **SIGNOFF PASS** (commit 568962e, runs/signoff.csv),
  setup +0.119 ns, hold +0.031 ns.
- `signoff run --release` on both configurations and the same databases
  (commit 1d27978): SIGNOFF PASS each.

The signed-off databases were built by `make eco` and `make trim` at the
stage inputs of commit 4bee04a, then, at commit 568962e, `make function -o
build/flow/eco.done`, `make function-trim -o build/trim/eco4.done`, `make
fill` and `make fill-trim`. A `make signoff` from an empty build folder
lays out the present RTL from synthesis, where the functional ECO changes
nothing. That run has not been made, so its layout is not signed off.

Release 1.1, the block's own fill, is not done either:

- Each revision gets a fill stage after its ECO rounds (`make fill`,
  `make fill-trim`): antenna ECO, metal fill in the database on Metal1 to
  Metal5 and TopMetal1, then Activ and GatPoly fill in the GDS. The fill
  variant is the database that both sign-off configurations read.
- The density run of the filled base of release 1.0's layout (`make
  density-base`, runs/fill-base.rst) passed every density rule of the
  block's layers, global and per window, but the global Metal2 and Metal3
  minimums (29.7% and 33.3% against 35%), with the densest fill the rules
  allow. These misses stand in `signoff/pending`. The density runs were not
  made on the present layouts.
- Sign-off's extraction leaves the fill out (the same SPEF with and without
  it, net for net, on the repaired base), so its slack on a filled database
  is the slack without fill. A 'tool:' row for each configuration in
  `signoff/pending` says so, and `make fill-timing` stands in. On the
  present layouts it estimates setup at -0.186 ns (base) and -0.205 ns
  (trimmed) and hold at -0.023 ns (base) with the fill drawn as ground
  (runs/table-write-reset.rst), misses that need an ECO round against the fill's parasitics, which is not
  written yet.

Not signed off or not checked:

- The kit's extra DRC rules are left out (`[decks] extra_rules = false`), as
  sign-off leaves them out at a release of over 10,000 cells, because they
  take most of the DRC time. Both unfilled final databases of release 1.0's
  layout passed them with no marker (runs/route-base.rst at the stage inputs
  of commit 8329887, runs/eco-trim.rst at commit 2e338fc); the present
  layouts have not been run with them.
- TopMetal2's density rules (TM2.c, TM2.d) are the chip's: the block draws
  no TopMetal2.
- The SRAMs are black boxes in DRC and LVS (the kit's macros).
- The bench is built at `LANES = 4` only.

## Targets and results

Both columns give the filled layouts of the functional ECO (sign-off of
commit 568962e, runs/signoff.csv, runs/table-write-reset.rst). The base
outline is fixed from its netlist (core 2,456.64 x 1,534.68 um, die 2,476.80
x 1,557.36 um, 3,857,269 um2). The trimmed revision takes 124.74 um off the
north (die 2,476.80 x 1,432.62 um, 3,548,313 um2). Timing figures are from
sign-off at the slow corner (1.08 V, 125 C) with 5% OCV and the
specification's uncertainty, on its own extraction of the routed database,
unless a row says otherwise. The block has one level, so its own timing is
the flat timing.


| target (specification) | base revision | trimmed revision | from |
|---|---|---|---|
| 4 samples per cycle in the sustained workload | 4.000 | 4.000 | bench `workload` in each sign-off |
| last sample to last record beat within 17 cycles, the same for every point | 16 cycles | 16 cycles | bench `workload` and `sparse` |
| correction within 12 cycles of a reference sample | 8 edges, held by the RTL assertion `correction_deadline` | the same RTL | every bench run; fails on a late correction (`make check-probes`) |
| core clock 115 MHz (8.695 ns), setup | +0.132 ns | +0.119 ns | sign-off `slack` |
| setup with the fill in (an estimate) | -0.186 ns | -0.205 ns | `make fill-timing` |
| hold, every corner and mode | +0.023 ns; SRAM inputs +0.322 ns slow, +0.023 ns fast | +0.031 ns; SRAM inputs +0.347 ns slow, +0.031 ns fast | sign-off `slack`; `make sram-hold` |
| hold with the fill in (an estimate) | -0.023 ns | +0.015 ns | `make fill-timing` |
| slew, capacitance, fanout, port buffers | no pin over its limit | no pin over its limit | sign-off `electrical` |
| clock skew at the ports, clock slew | 0.129 ns (limit 0.5), 147 ps (limit 150) | 0.105 ns, 129 ps | sign-off `clocks`; runs/clock-tree.rst |
| routing on Metal1 to Metal5 | 0 overflow, 0 router violations, 0 antenna violations | the same | sign-off `routing`, `antenna` |
| DRC, LVS | 0 markers (main rules with the fill; extra rules and density rules not run here); LVS clean with the SRAMs as black boxes | the same | sign-off `drc`, `lvs` |
| static IR drop within 3% per rail, at the chip grid's feed points | 0.06% at 40.3 mW | 0.06% at 40.4 mW | sign-off `ir`, typical corner (an estimate) |
| outline: die area | 3,857,269 um2 (goal at most 3,857,270) | 3,548,313 um2 (goal at most 3,548,314) | sign-off `goals` |
| planned size: at most 96,000 logic cells | 89,614 in sign-off's count | the same netlist | sign-off `size`; runs/place-wrapped.rst |
| full scan, nine chains | 9,746 flops, SCAN PASS | the same chains, SCAN PASS | `scan_shift_check.py` on each final database |
| only buffers, sizes and hold cells change in the trimmed revision | | 185 cells added, 0 removed, 56 resized; logic proved equal to the base | sign-off `frozen`, `equiv` |
| pins of the west, east and south edges unchanged, north pins in order | | PASS: 61 west, 108 south, 67 east same, 15 north lowered by 124.74 um | `make compare-pins` |
| views committed and equal to the built ones | 4 of 4 | 4 of 4 | sign-off `rebuilt` |
| signed off | SIGNOFF PASS, and with `--release` | SIGNOFF PASS, and with `--release` | runs/signoff.csv, runs/table-write-reset.rst |

Verification: all fourteen bench runs pass (twelve in sign-off's bench), the
mutation check catches 30 of 30 mutants and 20 of 20 in control logic, and
coverage is 99.1% of lines and 98.1% of branches (sign-off of commit
568962e), which CI requires to stay at 90% or more. `make
check-probes` shows each own check failing on a bad input: the reset check on
an RTL copy without one reset, the deadline assertion on a late correction,
the scan check on a swapped pair, a dropped flop and SCE-tied flops, and the
floorplan check on a flipped SRAM. `make compare-pins-probe`, `make views-check-probe`
and `make views-spef-probe` do the same for the pin comparison, the views
check and the model session; `make signoff` runs these three.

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
| `make trim` | the trimmed revision as an ECO on a copy of the base revision's unfilled final database, then its own ECO rounds |
| `make function-synth`, `make function`, `make function-trim` | synthesis of the present RTL in a folder of its own (sign-off's netlist), and the functional ECO of each revision's routed database for registers that the RTL took out of reset; nothing changes on a layout of the present RTL |
| `make fill`, `make fill-trim` | each revision's fill after its functional ECO: an antenna ECO for what the ECO rounds left, metal fill in the database, then report and GDS, then Activ and GatPoly fill in the GDS; the fill variant is the signed-off database |
| `make density`, `make density-base`, `make density-trim` | the kit's density rules on each filled GDS (`signoff/pce_density.toml`, `signoff/pce_trim_density.toml`, drc alone), judged by `scripts/density_check.py` |
| `make fill-estimate`, `make fill-timing` | what the fill costs the timing in the flow's extraction with the fill drawn as ground, and that estimate added to sign-off's slack (sign-off's extraction leaves fill out) |
| `make signoff` | rebuilds both revisions and their fill, writes the views, runs `signoff` and `signoff --release` on each configuration and the density runs, and runs the own checks, the pin comparison and the routed-database probes |
| `make release` | `signoff run --release` on both configurations |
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
It took 16 minutes (958 s) on the CI runner at eight threads (flow pinned
to five CPUs, source checks to three; `PCE_CI_CORES` changes the total). Detailed
placement and its timing repair run in `make place` and `make signoff`, and
so do the scan and floorplan checks on each final database.

`make signoff` rebuilds both revisions from a clean checkout: the base
through its ECO at eight threads and the present RTL's own synthesis, then
the trimmed ECO at ten threads beside the base's functional ECO, fill,
views, sign-off, release and density runs and its own checks on five,
then the trimmed revision's functional ECO, fill and views, its sign-off and
release runs side by side beside its own checks, the pin comparison and the
probes, and last its density run. `make release` runs only the two release runs.
build/signoff/summary.txt lists every step as pass or FAIL.

How long it takes depends on the machine. In the clean run of release 1.0
the base took 2 h 36 min to its final database at eight threads and the whole
run about 5 h 16 min (runs/release-1.0.rst). One machine since took about
2.3 times as long (runs/fill-base.rst); on the machine of the latest build
the base took 3 h 03 min at twelve threads, its fill 21 min and its sign-off
31 min at five (runs/rebuild-repaired.rst), and the functional ECO of
commit 5322f6a 44 min for the base at eight threads and 17 min for the
trimmed revision at ten (runs/table-write-reset.rst). A cut run goes on with a
second `make signoff` in the same clone and build folder: each stage is
redone only when the digest of its inputs changed, so finished stages are
kept, and the sign-off runs, which are not stages, run again.

Tools the project needs, all installed on the machine: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts with the IHP SG13G2 kit,
Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with pytest
and KLayout's Python module (`klayout.db`, for the Activ and GatPoly fill and
the density figures).

## Documents

- `doc/specification.rst`: the plan, with its floorplan, clocking and budgets
- `doc/interface.rst`: everything seen at the ports and registers
- `doc/design_review.rst`: the review findings and what covers each
- `doc/verification.rst`: the test plan
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run records
