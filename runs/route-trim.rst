First full pass of the trimmed revision
=======================================

.. image:: route-trim.png

The picture is the routed and filled layout of the trimmed outline after the
two-round ECO. The state SRAM pairs stand flush with the new north and south
core edges, and the table SRAM cluster stays at the west of the middle band.

The frozen RTL (814ba1d) was taken from synthesis to GDS with ``make
eco-trim`` at six threads on a clean build folder (stage inputs of commit
fd0d8f1), side by side with the base revision, then through a full
``signoff run signoff/pce.toml -j 6 -D flow=build/flow_trim -D variant=eco``
without ``--record``.

Outline
-------

The trimmed revision takes a strip of 124.74 um off the north edge of the
base die, 8.0% of its 1,557.36 um height, and keeps every floorplan rule of
the base: core 2,456.64 x 1,409.94 um (3,463,715 um2), die 2,476.80 x
1,432.62 um (3,548,313 um2). The same netlist (S = 1,397,687 um2) then
starts at 52.4% of the free core area by the plan's definition, against 47%
in the base (``check_floorplan.py --revision trim`` on the final database,
which also passes the macro, keep-out, pin, supply and scan-chain rules).

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - placement with scan stitching and setup repair
     - 13
     - WNS -0.127 ns, hold -0.154 ns with ideal clocks, 63.0% standard-cell utilization
   * - clock tree, then the SDC again and repair
     - 5
     - WNS -0.371 ns before the post-tree repair
   * - global route and repair
     - 12
     - 0 overflow; Metal2 65.5%, Metal3 67.1%, Metal4 23.4%, Metal5 33.3%; WNS -0.261 ns
   * - detailed route
     - 52
     - 0 violations after 6 rounds, 338 antenna diodes, 0 antenna violations
   * - fill, report, GDS
     - 6
     - flow extraction WNS -0.160 ns, TNS -0.19 ns
   * - ECO, two rounds on sign-off's parasitics
     - 73
     - round one from -0.778 ns setup to +0.104 ns after sizing, 60 buffers, 6 output-port buffers, 3 clock nets split; round two from -0.187 ns to +0.101 ns

Synthesis to GDS took 96 minutes and the ECO 73, against 77 and 51 for the
base revision run side by side at eight threads. Detailed routing took 52
minutes against 37, with Metal3 five points fuller on the shorter core.

Sign-off
--------

Every group passed on its own figures, including drc (0 markers, 5,438 s),
lvs, gatesim, equiv, antenna, grid, ir and power. The run's verdict was
SIGNOFF FAIL for two reasons that are not figures of the layout:

- the pending rows of the base revision were still listed when slack,
  electrical, clocks, routing and drc ended, and nothing failed under them;
- ``record`` compares the run's figures with runs/signoff.csv, which holds
  the base revision's: core area, die area and setup slack differ by more
  than 2%.

The trimmed revision therefore is not signed off: it needs a sign-off
configuration and a record of its own.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - value
   * - setup WNS, slow corner, func
     - +0.133 ns
   * - hold WNS, every corner and mode
     - +0.026 ns (fast corner, shift)
   * - port skew, ``clk_core``
     - 0.379 ns (limit 0.5)
   * - clock slew, typical corner
     - 139 ps (limit 150)
   * - placed cells, utilization of the core
     - 112,027, 75.4%
   * - wire length
     - 5.70 m, 779,973 vias
   * - power, typical corner, workload activity
     - 40.0 mW (an estimate from a typical-corner model and zero-delay activity)
   * - static IR drop
     - 0.05% (ideal supplies on the TopMetal1 pins)
   * - DRC, router violations
     - 0, 0

``make scan-check`` shifts all nine chains at their traced lengths on the
final database (SCAN PASS, 9 chains, 9,745 flops).
