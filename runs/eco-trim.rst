Trimmed revision as an ECO on the base revision's final database
================================================================

The trimmed revision is built from the base revision's final database by
``make trim`` (eco/eco.mk), with no new synthesis, scan stitching or global
placement. eco/trim.tcl cuts the die to 2,476.80 x 1,432.62 um (core 10.08,
11.34 to 2,466.72, 1,421.28 um), moves the north state SRAMs (port2, port3)
from y 1,354.68 to 1,229.94 um in R0 and lowers the sequencer pins by the
strip of 124.74 um. Every other pin, the table cluster and the south state
SRAMs stay where they are. The power grid is built again from
floorplan/pdn.tcl, the tracks from flow/tracks.tcl, and the flow's own
detailed routing, fill and three-round timing ECO follow. The base's RTL,
scripts and database are not touched: the ECO works on a copy in
build/trim.

The run
-------

``make trim`` at ten threads (``PCE_TRIM_CORES``, commit 687d810) on the
base's final database in build/flow, the one that sign-off passed with the
stage inputs of commit 8329887 (runs/route-base.rst). One make call ran
every stage in turn; nothing was run by hand.

Cell moves
----------

Standard cells move in y only, and no cell changes its order within a
column. The core is split into three columns. The west column, which holds
the table cluster, keeps everything up to the cluster's north keep-out and
compresses the band above it to the new keep-out of port2. The middle
column (between the state SRAMs, below the north pins) is scaled over the
whole core height. The east column is compressed between the keep-outs of
port1 and port3. Cells above a band drop by the strip. Then
detailed_placement legalizes every cell in the new rows. From the log::

    trim: removed 421 antenna diodes and the wires of 111469 nets
    trim: column 0.00 to 848.16 um, band 848.58 to 1344.68 um becomes 848.58 to 1219.94 um
    trim: column 848.16 to 1681.92 um, band 11.34 to 1546.02 um becomes 11.34 to 1421.28 um
    trim: column 1681.92 to 2476.80 um, band 212.68 to 1344.68 um becomes 212.68 to 1219.94 um
    trim: 99339 cells moved south, at most 124.74 um
    trim: 15 north pins moved down by 124.740 um

Legalization then moved cells by 1.6 um on average and 33.4 um at most.

Moving only what must move would have taken 10,749 cells (185,000 um2)
out of the strip and the SRAMs' new places into the rows beside them, which
are already 60 to 70% full, far from their neighbours. Scaling spreads the
lost height instead, so the relations that the base placement and its
clock tree were built on are kept. The cost is local density above the
table cluster, where the band shrinks by 25% (cell density 0.58 to 0.63 in
100 um bands in the base, 0.80 to 0.82 trimmed; the middle and east columns
go from 0.53 to 0.73 to 0.59 to 0.79, measured on the earlier trial).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - move, legalize, grid, repair, global route (eco/trim.tcl)
     - 14
     - after the move on placement parasitics WNS +0.162 ns, hold -0.000 ns; after repair +0.162 / +0.050 ns; global route 0 overflow, Metal2 66.4%, Metal3 65.9%, Metal4 24.6%, Metal5 32.9%; WNS -0.232 ns before its repair and -0.161 ns (TNS -0.47 ns) after it, hold +0.034 ns; 52 cells added and 17 resized against the base
   * - detailed route with antenna repair
     - 45
     - 0 violations after the 7th iteration; 13 antenna violations, then 1, then 0 after two repairs and re-routes; 5.70 m of wire, 787,930 vias
   * - fill, report
     - 7
     - flow's extraction, ready for the ECO rounds
   * - ECO round one on sign-off's parasitics
     - 23
     - WNS -0.731 ns, TNS -12.46 ns, hold +0.029 ns before; 1 hold buffer, 43 cells sized, buffers for 9 fanout, 11 input-edge and 14 driver targets, no clock net split; 233 new or changed cells, 437 nets routed again; +0.014 ns on the flow's extraction after
   * - ECO round two
     - 11
     - -0.066 ns before (sign-off's parasitics); 2 driver buffers; +0.139 ns on the flow's extraction after
   * - ECO round three, SRAM outputs only
     - 12
     - +0.139 ns before; buffers on the two SRAM outputs over 60 fF, gen_port[1] state SRAM A_DOUT[16] at 64.1 fF and A_DOUT[7] at 64.4 fF, both over the 64 fF limit
   * - report and GDS
     - 12
     - 6_final.odb and 6_final.gds of the variant eco
   * - total
     - 122
     -

At global route the run was judged before detailed routing: -0.161 ns after
the repair there, 0 overflow, and Metal2 and Metal3 within a point of the
base's usage, so detailed routing went ahead. The two SRAM outputs of round
three confirm what the earlier trial found (below): two rounds alone would
have failed sign-off's capacitance check.

Sign-off
--------

``signoff run signoff/pce_trim.toml -j 10 -D flow=build/trim -D
base=build/flow -D variant=eco --record`` (signoff 1.6d, commit 2e338fc,
with the DRC's extra rules, which the configuration then still ran) took
84 minutes, DRC ending last at 4,997 s and LVS at 1,008 s, and ended::

    SIGNOFF PASS pce_trim: 31 passed; not applicable: levels, faults, record

signoff/pending has no row for it. The 16 figures were written to
runs/signoff.csv under pce_trim (commit 2128e7e), so that ``record``
compares later runs of the trimmed revision with this one.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - base (runs/signoff.csv)
     - trimmed
   * - die area
     - 3,857,269 um2
     - 3,548,313 um2 (goal at most 3,548,314)
   * - core area, utilization by cells and SRAMs
     - 3,770,156 um2, 69.5%
     - 3,463,715 um2, 75.7%
   * - placed cells, cell area
     - 112,428, 1,822,608 um2
     - 112,395, 1,823,730 um2
   * - setup WNS, slow corner, functional mode
     - +0.118 ns
     - +0.139 ns
   * - hold WNS, fast corner
     - +0.031 ns
     - +0.033 ns
   * - hold at the SRAM inputs (``make sram-hold``), slow and fast
     - +0.235 ns, +0.032 ns
     - +0.490 ns, +0.191 ns
   * - port skew at the port registers, ``clk_core``
     - 0.195 ns
     - 0.215 ns (limit 0.5)
   * - clock slew, mean clock latency (slow)
     - 111 ps, 2.55 ns
     - 101 ps, 2.54 ns
   * - wire length, vias
     - 5.76 m, 767,451
     - 5.69 m, 788,251
   * - power at the sign-off workload (typical corner, an estimate)
     - 40.0 mW
     - 40.0 mW
   * - static IR drop at the chip grid's feed points
     - 0.06% VDD, 0.05% VSS
     - 0.05% VDD (0.56 mV), 0.05% VSS (0.62 mV)
   * - DRC markers (main and extra rules; density rules not run), LVS
     - 0, clean
     - 0, clean
   * - router violations
     - 0
     - 0

The trimmed revision's feed points are its own crossings of the same chip
grid (signoff/pce_trim_feed.toml, 1,254 for VDD and 1,273 for VSS). The
slack is a little better than the base's because the ECO rounds repaired
the trimmed routing to the same margin (0.1 ns over the slow corner's
uncertainty) and the base's worst path, u_scheduler.valid_in[2] to the lane
2 table SRAM, was resized in round one.

The ``[frozen]`` table held logic, pin_order and pins against the base's
final database, with the 15 sequencer pins excepted (4 of 4 items passed):

.. list-table::
   :header-rows: 1

   * - frozen figure
     - value
   * - cells_added
     - 91
   * - cells_removed
     - 0
   * - cells_resized
     - 53
   * - cells_moved
     - 98,439
   * - nets_rerouted
     - 103,517

The added cells are repair, hold, fanout, driver and SRAM output buffers
from eco/trim.tcl and the three rounds. Antenna diodes are not counted.
``equiv`` proved every register, output and SRAM input of the final netlist
against the base's synthesized netlist, and ``structure`` and ``crossings``
passed on it, so the logic is the base's.

The trimmed revision's release run is in runs/release-1.0.rst.

Pins and own checks
-------------------

``make compare-pins`` on both final databases printed a row for each of the
251 signal pins (61 west, 108 south and 67 east ``same``, 15 north
``lowered``) and ended::

    north  seq_locked[3]     Metal2 (1646.730, 1556.560) (1647.030, 1557.360)     Metal2 (1646.730, 1431.820) (1647.030, 1432.620)     lowered
    compare_pins: 61 west, 108 south, 67 east, 15 north
    compare_pins: north edge lowered by 124.740 um
    PASS: west, south and east pins unchanged; north pins in order on the new edge

``make compare-pins-probe`` moved west_frame by one track in a copy of the
trimmed database, and the comparison failed on it::

    compare_pins: west_frame: moved
    FAIL: 1 differences
    probe: the comparison failed on the moved pin, as it must

On the trimmed final database, ``scan_shift_check.py`` shifted all nine
chains at their traced lengths (``SCAN PASS: 9 chains, 9745 flops``), and
``check_floorplan.py --revision trim`` passed every rule (``check_floorplan:
PASSED``, 9 chains of 1,207 or 1,208 and 88 flops, no chain ending in a
synchronizer).

Views
-----

``make views-trim`` wrote the views from the final database and its own
extraction (``signoff --only parasitics``, the same rules as sign-off's).
The views check passed, and ``make views-update`` copied the abstract and
the three models into views/trim, which ``[[rebuilt]]`` in
signoff/pce_trim.toml holds equal to the built ones (4 of 4 in the run
above). The models' clock latencies are in doc/integration.rst.
``make views-spef-probe`` wrote a base model from the trimmed revision's
slow SPEF, and the model session refused it (``VIEWS FAIL: 369 loaded
drivers without parasitics``).

.. image:: eco-trim.png

The trimmed layout after the ECO (``make route-images`` on the final
database): the north state SRAMs sit 124.74 um lower, and the sequencer pins
on the north edge with them.

The earlier trial
-----------------

The method was first tried on the base database of commit fd0d8f1, in
build/trim_dev at four threads, one stage at a time. Two changes to
eco/trim.tcl came from its first attempts. Rows made with the keep-outs
already in place left Metal1 channels in the 4.8 um gap between the table
SRAMs (``PDN-0179 Unable to repair all channels``), so the rows are now made
before the keep-outs and cut around the SRAMs afterwards, as in the
floorplan stage. An incremental global route after the repair at global
route ended with ``GRT-0116 Global routing finished with congestion``,
though the full route before it had no overflow, so the repaired design is
routed globally again in full.

The trial's ``make trim`` ran the two ECO rounds that flow/flow.mk had at
the time, and sign-off then failed electrical on one pin at the slow
corner::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst gen_port[1].u_tracker.u_state.u_macro/A_DOUT[15] 64.95 fF (at most 64)

The net runs 180 um west and 112 um north from the SRAM to one mux and
carries 62 fF of wire on sign-off's extraction, against 37 fF on the
global-route estimate, so no margin at global route would have caught it.
The third round with the SRAM output rule (``PCE_ECO_SRAM_OUTPUT_CAP`` of
0.060 pF) was added to eco/eco.mk after it. ``report_check_types
-max_capacitance -violators`` lists none of these pins, while the same
command without ``-violators`` shows them, so the limit is known to the
timer. The trial then passed every sign-off group it ran (setup +0.106 ns,
hold +0.032 ns, port skew 0.438 ns on the earlier tree).

Not checked
-----------

- The clock tree is the base's, moved with its sinks and repaired; it was
  not built again for the new outline. Port skew stays at 0.215 ns, so the
  port groups' leaves still sit where their registers are.
- The cell-density figures by column are from the earlier trial on the
  fd0d8f1 base; this run's legalization figures are within 0.1 um of them.
- ``make trim`` was timed on a machine that also ran a base release run and,
  later, a rebuild of the base in a clean checkout, so its stage times are
  upper figures.
