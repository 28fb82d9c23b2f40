Trial clock tree and route of the pipelined placement
=====================================================

.. image:: route-pipelined.png

The picture is the routed and filled layout, with the TopMetal1 supply
stripes over the whole core and the Metal5 stripes between them.

The placement of the pipelined RTL (commit 814ba1d, place-pipelined.rst) was
taken through the clock tree, global routing and detailed routing, to see
whether the block routes before timing repair is added to those stages. Every
timing repair was skipped: ``PRE_CTS_TCL`` and ``POST_CTS_TCL`` were empty,
so the SRAM clocks were not taken early and nothing was repaired after the
tree, and ``SKIP_INCREMENTAL_REPAIR = 1`` left out the repair at global
route. Antenna repair ran as the stock flow sets it. The run used the
ORFS steps ``do-cts``, ``do-grt``, ``do-route`` and ``do-finish`` at eight
threads, and the GDS was streamed after it with ``do-gds``. Note that this
is the placement of 814ba1d, not the one with wrapped operators that the flow
makes now (place-wrapped.rst).

Global route
------------

Global routing left no overflow, where the first placement had left 45
(route-trial.rst)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          241475        162325           67.22%             0 /  0 /  0
    Metal3          447431        309241           69.11%             0 /  0 /  0
    Metal4          588905        179687           30.51%             0 /  0 /  0
    Metal5          645950        236957           36.68%             0 /  0 /  0
    Total          1923761        888210           46.17%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 8620178 um

The run gave the global route step its own ``FASTROUTE_TCL`` with layer
adjustments of 0.6, 0.35, 0.15 and 0.1 on Metal2 to Metal5, but the router
did not use them. The flow sources ``FASTROUTE_TCL`` only in the floorplan
step, and the adjustments are stored in the technology layers of the
database, so every later step reads the floorplan's values. The derated
resources show it (67.04, 52.15, 20.03 and 18.17% here, against 67.09,
52.13, 20.05 and 18.17% in the first trial), and the clock tree database of
this run holds 0.65, 0.5, 0.15 and 0.15, the values of flow/fastroute.tcl.
The overflow was therefore removed by the placement, not by the adjustments.

.. list-table::
   :header-rows: 1

   * - figure
     - first placement (b15578f)
     - this run (814ba1d)
   * - layer adjustments, Metal2 to Metal5
     - 0.65, 0.5, 0.15, 0.15
     - 0.65, 0.5, 0.15, 0.15
   * - die
     - 2467.20 x 1553.58 um
     - 2418.72 x 1523.34 um
   * - routed nets
     - 148,599
     - 126,045
   * - demand, all layers
     - 981,429
     - 888,210
   * - usage of Metal3 and Metal5
     - 71.1%, 40.3%
     - 69.1%, 36.7%
   * - global wire length
     - 9,581,817 um
     - 8,620,178 um
   * - overflow
     - 45
     - 0

flow/fastroute.tcl stays as it is, and the route stage in flow/flow.mk reads
it from the database. An adjustment for routing alone would have to be set
in a ``PRE_GLOBAL_ROUTE_TCL`` hook, which the placer does not read.

Antenna repair at global route took three rounds: jumpers on 30 nets, then
204 diodes, then 16 more::

    [INFO GRT-0012] Found 173 antenna violations.
    [INFO GRT-0302] Inserted 36 jumpers for 30 nets.
    [INFO GRT-0015] Inserted 204 diodes.
    [INFO GRT-0012] Found 8 antenna violations.
    [INFO GRT-0015] Inserted 16 diodes.
    [INFO ANT-0002] Found 0 net violations.

The global route step took 547 s, of which the router itself took 106 s.
The stock ``do-route`` target runs global routing again before detailed
routing, which cost another 542 s here with the same result. The route stage
of flow/flow.mk calls each step once.

Clock tree
----------

The tree builder created 2,468 clock buffers in a step of 211 s. Without
the hooks, it put the SRAM clock pins on a macro tree of its own::

    [INFO CTS-0011]  Clock net "clk_core" for macros has 22 sinks.
    [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 2411 sinks.
    [INFO CTS-0010]  Clock net "u_result.gated_clk" has 1536 sinks.

Detailed route
--------------

Detailed routing converged in five iterations to no violation. Antenna
repair after it found 16 nets, added a diode to each and routed again, then
found one more and added one diode, after which the third route and
``check_antennas`` were clean. The step took 2,839 s, of which the first
route took 1,732 s::

    [INFO DRT-0199]   Number of violations = 31257.
    [INFO DRT-0199]   Number of violations = 9113.
    [INFO DRT-0199]   Number of violations = 8385.
    [INFO DRT-0199]   Number of violations = 217.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0012] Found 16 antenna violations.
    [INFO GRT-0015] Inserted 16 diodes.
    [INFO GRT-0012] Found 1 antenna violations.
    [INFO GRT-0015] Inserted 1 diodes.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    Design area 2526893 um^2 70% utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - router markers after the last route
     - 0 (the report 5_route_drc.rpt is empty)
   * - antenna violations, ``check_antennas``
     - 0 nets, 0 pins
   * - antenna diodes, global and detailed route
     - 220 and 17
   * - wire length
     - 6,485,168 um
   * - of it on Metal2, Metal3, Metal4, Metal5
     - 1,304,470, 2,220,980, 1,281,937, 1,677,779 um
   * - vias
     - 877,448
   * - peak memory
     - 7.1 GB
   * - fill cells (``sg13g2_fill_1``, ``sg13g2_fill_2``)
     - 296,274, placed in 7 s

The floorplan and scan check (``scripts/check_floorplan.py``) passed on the
routed and filled database (``5_route.odb``), and so did the scan shift
simulation (``scripts/scan_shift_check.py``, 84 s): all nine chains shift at
their traced lengths through the clock tree, the diodes and the fill cells.

Timing and power
----------------

The timing of this run is not judged, because nothing was repaired and the
constraints were not read again after the tree, so the port budgets still
counted from an ideal clock. The flow's own reports, slow corner:

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - global route
     - final, extracted
   * - setup WNS
     - -0.75 ns
     - -2.12 ns
     - -4.31 ns
   * - setup TNS
     - -90.65 ns
     - -611.97 ns
     - -305.48 ns
   * - setup, hold endpoints failing
     - not reported
     - 1,194, 19,837
     - 553, 19,228
   * - slew, capacitance, fanout violations
     - 2, 1, 0
     - 47, 15, 11
     - 281, 78, 12

The worst final path runs from the register-file ``enable`` register to the
clock gate of lane 1, through nets of 0.34 and 0.5 pF that no repair
buffered (slews above 3 ns), and the worst register path (-3.11 ns) from
``u_scheduler.read_slot[0]`` into a lane 1 multiplier behaves the same way.
Both are what repair at global route is for. The worst hold path starts at
the input port ``rst_core_n`` (-2.35 ns), whose budget still counted from the
ideal clock, and no hold repair ran.

The final report read its own SPEF with 58 warnings like the one below, on
the nine port buffers of ``scan_in``, whose escaped names the reader does not
match. Those nets went without parasitics in the flow's timing, and
``signoff`` extracts afresh::

    [WARNING STA-1650] .../6_final.spef line 2407215, net scan_in\[7\]_buffer not found.

The flow's static IR analysis, with its default activity (0.470 W at the
slow corner) and its own supply points, gave a worst drop of 8.14% on VDD and
10.84% on VSS, against the specification's 3% per rail::

    Net              : VDD
    Worstcase IR drop: 9.77e-02 V
    Percentage drop  : 8.14 %
    Net              : VSS
    Worstcase IR drop: 1.30e-01 V
    Percentage drop  : 10.84 %

These are estimates and not sign-off figures, but they are far enough over
the limit to need the grid and its supply points looked at before the
sign-off ``ir`` check is run with the workload's activity.

Run time
--------

At eight threads, with a peak of 7.1 GB in detailed routing:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - clock tree
     - 211 s
   * - global route with antenna repair
     - 547 s
   * - global route again, inside ``do-route``
     - 542 s
   * - detailed route with two antenna rounds
     - 2,839 s
   * - fill cells
     - 7 s
   * - final report with extraction and IR analysis
     - 445 s
   * - GDS
     - about 60 s

Layout checks of sign-off
-------------------------

The layout groups of ``signoff`` were run on this run's final database, with
the flow folder given as a variable and four threads::

    signoff run signoff/pce.toml --only placement,macros,grid,routing,antenna -j 4 \
      -D flow=build/route_814 --out build/signoff/route814

Every item of the five checks passed. Each check still failed on one item,
because signoff/pending lists it as open and a pending row under which
nothing fails must be removed::

    FAIL  routing      6 of 7 items passed, 420 s
            fail pending/*: nothing fails under the pending row pce:routing: remove the row
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

.. list-table::
   :header-rows: 1

   * - check
     - items passed
     - time
     - result
   * - placement
     - 3 of 4
     - 31 s
     - every instance placed and inside the die, ``check_placement`` clean
   * - macros
     - 11 of 12
     - 425 s
     - inside, on the grid, no overlap, supplies, LEF, Liberty and model agree
   * - grid
     - 7 of 8
     - 258 s
     - both supply nets fed and connected, no supply pin left off
   * - routing
     - 6 of 7
     - 420 s
     - 0 of 126,054 nets open, 0 router rule violations, 0 shorts, nothing above Metal5
   * - antenna
     - 1 of 2
     - 88 s
     - 0 nets break an antenna rule

Its figures agree with the flow's: wire length 6,485,168 um, 877,448 vias,
126,824 placed cells and 70.2% utilization of the core.

What was not run
----------------

The early SRAM clocks, every timing repair, DRC, LVS and the timing, power,
IR and netlist checks of ``signoff`` were not run on this database. The
stricter antenna deck on the GDS was not run either.
