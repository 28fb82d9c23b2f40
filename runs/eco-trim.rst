Trimmed revision as an ECO, trial on the earlier base database
==============================================================

The trimmed revision is built from the base revision's final database by
``make trim`` (eco/eco.mk), with no new synthesis, scan stitching or global
placement. eco/trim.tcl cuts the die to 2,476.80 x 1,432.62 um (core 10.08,
11.34 to 2,466.72, 1,421.28 um), moves the north state SRAMs (port2, port3)
from y 1,354.68 to 1,229.94 um in R0 and lowers the sequencer pins by the
strip of 124.74 um. Every other pin, the table cluster and the south state
SRAMs stay where they are. The power grid is built again from
floorplan/pdn.tcl, the tracks from flow/tracks.tcl, and the flow's own
detailed routing, fill and three-round timing ECO follow.

This record is a trial. It started from a copy of the base database of
commit fd0d8f1 (the database that was signed off, with its synthesized
netlist), not from the rebuilt base that ``make trim`` reads by default, in
the build folder build/trim_dev at four threads, one stage at a time::

    make trim-place PCE_TRIM_DIR=build/trim_dev PCE_TRIM_BASE=build/trim_dev/base PCE_TRIM_CORES=4
    make trim-route PCE_TRIM_DIR=build/trim_dev PCE_TRIM_BASE=build/trim_dev/base PCE_TRIM_CORES=4
    make trim PCE_TRIM_DIR=build/trim_dev PCE_TRIM_BASE=build/trim_dev/base PCE_TRIM_CORES=4

where build/trim_dev/base held links to that copy in the base flow's layout.

Cell moves
----------

Standard cells move in y only, and no cell changes its order within a
column. The core is split into three columns. The west column, which holds
the table cluster, keeps everything up to the cluster's north keep-out and
compresses the band above it to the new keep-out of port2. The middle
column (between the state SRAMs, below the north pins) is scaled over the
whole core height. The east column is compressed between the keep-outs of
port1 and port3. Cells above a band drop by the strip. Then
detailed_placement legalizes every cell in the new rows.

Moving only what must move would have taken 10,749 cells (185,000 um2)
out of the strip and the SRAMs' new places into the rows beside them, which
are already 60 to 70% full, far from their neighbours. Scaling spreads the
lost height instead, so the relations that the base placement and its
clock tree were built on are kept, and setup slack on placement parasitics
stayed at +0.088 ns straight after the move. The cost is local density
above the table cluster, where the band shrinks by 25%:

.. list-table::
   :header-rows: 1

   * - cell density by column, 100 um bands
     - base
     - trimmed
   * - west, above the table cluster
     - 0.58 to 0.63
     - 0.80 to 0.82
   * - middle
     - 0.53 to 0.73
     - 0.59 to 0.79
   * - east
     - 0.53 to 0.72
     - 0.59 to 0.79

Two changes came out of the first attempts. Rows made with the keep-outs
already in place left Metal1 channels in the 4.8 um gap between the table
SRAMs (``PDN-0179 Unable to repair all channels``), so the rows are now made
before the keep-outs and cut around the SRAMs afterwards, as in the
floorplan stage. An incremental global route after the repair at global
route ended with ``GRT-0116 Global routing finished with congestion``,
though the full route before it had no overflow, so the repaired design is
routed globally again in full.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - move, legalize, grid, repair, global route (eco/trim.tcl)
     - 16
     - average displacement 1.6 um, largest 33.4 um; 0 overflow; Metal2 66.5%, Metal3 65.8%, Metal4 24.6%, Metal5 33.0%; WNS -0.194 ns, TNS -3.08 ns, hold +0.024 ns
   * - detailed route with antenna repair
     - 84
     - 0 violations, 265 antenna diodes, 0 antenna violations
   * - fill, report
     - 7
     - flow extraction WNS -0.315 ns, TNS -0.90 ns, hold +0.031 ns
   * - ECO rounds one and two on sign-off's parasitics, report and GDS
     - 79
     - round one from -0.765 ns to -0.225 ns by sizing 40 cells, then buffers for 4 fanout, 20 input-edge and 12 driver targets and one clock net split; round two from +0.086 ns to +0.106 ns by sizing 2 cells
   * - ECO round three, SRAM outputs only
     - 26
     - buffers on the 5 SRAM outputs over 60 fF (61.7 to 64.9 fF)

At global route the trial was judged before detailed routing. It read
-0.263 ns before its repair and -0.194 ns after it, against -0.071 ns for
the base at the same stage and -0.261 ns for the trimmed outline that was
synthesized and placed anew (route-trim.rst). The usage of Metal2 and
Metal3 is within a point of that run's.

The trial's ``make trim`` ran the two ECO rounds that flow/flow.mk had at
the time. With those alone, sign-off failed electrical on one pin at the
slow corner::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst gen_port[1].u_tracker.u_state.u_macro/A_DOUT[15] 64.95 fF (at most 64)

The net runs 180 um west and 112 um north from the SRAM to one mux and
carries 62 fF of wire on sign-off's extraction, against 37 fF on the
global-route estimate, so no margin at global route would have caught it.
The third round of the flow's ECO, with its SRAM output rule
(``PCE_ECO_SRAM_OUTPUT_CAP`` of 0.060 pF), was then run by hand from the
same database into the variant ecos, exactly as eco/eco.mk now runs it.
Note that ``report_check_types -max_capacitance -violators`` lists none of
these pins, while the same command without ``-violators`` shows three SRAM
outputs over 64 fF, so the limit is known to the timer.

Sign-off
--------

``signoff run signoff/pce_trim.toml --only
logic,placement,macros,grid,routing,timing,antenna,goals -j 4`` on the
variant ecos took 9 minutes. Every group passed: size, structure,
crossings, equiv (every register, output and SRAM input proved against the
base's synthesized netlist), rtl, frozen, placement, macros, grid, routing,
antenna, parasitics, electrical, slack, corners, clocks, sdc, constrained
and exceptions. Of the goals, both die-area goals passed (3,548,313 um2),
and the two bench goals had no figure because the bench was not run.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - base (runs/signoff.csv)
     - trimmed trial
   * - die area
     - 3,857,270 um2
     - 3,548,313 um2
   * - core area
     - 3,770,160 um2
     - 3,463,715 um2
   * - utilization of the core, cells and SRAMs
     - 69.6%
     - 75.7%
   * - cell area
     - 1,823,900 um2
     - 1,825,200 um2
   * - setup WNS, slow corner
     - +0.114 ns
     - +0.106 ns
   * - hold WNS, fast corner
     - +0.032 ns
     - +0.032 ns
   * - port skew, ``clk_core``
     - 0.431 ns
     - 0.438 ns
   * - wire length, vias
     - 5.76 m
     - 5.69 m, 788,180
   * - router violations
     - 0
     - 0

The [frozen] table held logic, pin_order and pins, with the 15 sequencer
pins excepted (``frozen.except allows 15 changes``):

.. list-table::
   :header-rows: 1

   * - frozen figure
     - value
   * - cells_added
     - 92
   * - cells_removed
     - 2
   * - cells_resized
     - 47
   * - cells_moved
     - 98,471
   * - nets_rerouted
     - 103,610

The two removed cells are buffers that repair_timing took out at placement
and at global route. The added cells are repair, hold and SRAM output
buffers. Antenna diodes are not counted.

Pins and own checks
-------------------

``make compare-pins`` on the final databases printed a row for each of the
251 signal pins (61 west, 108 south and 67 east ``same``, 15 north
``lowered``) and ended::

    compare_pins: 61 west, 108 south, 67 east, 15 north
    compare_pins: north edge lowered by 124.740 um
    PASS: west, south and east pins unchanged; north pins in order on the new edge

``make compare-pins-probe`` moved west_frame up by one track in a copy and
the comparison failed on it (``compare_pins: west_frame: moved``, ``FAIL:
1 differences``). ``check_floorplan.py --revision trim`` on the final
database passed every rule at a starting utilization of 52.4%, and
``scan_shift_check.py`` shifted all nine chains at their traced lengths
(``SCAN PASS: 9 chains, 9745 flops``).

Not checked
-----------

The trial did not run power, ir, drc, lvs, gatesim, bench or record, and
the trimmed configuration has no row of its own in runs/signoff.csv yet.
The three ECO rounds were not run in one ``make trim``, and the trial's
flow folder holds the two-round result as its eco variant. The clock tree
of the base was kept and moved with its sinks, not built again. The trial
started from the earlier base database, so its figures stand for the
method and not for the revision that ``make trim`` builds from the rebuilt
base.
