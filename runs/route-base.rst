First full pass of the base revision
====================================

.. image:: route-base.png

The picture is the routed and filled layout after the two-round ECO (flow of
commit 2ca9793 on the stage inputs of f1e9254), with the table SRAM cluster
at the west of the middle band and the state SRAMs along the north and south
edges.

The frozen RTL (814ba1d) was taken from synthesis to GDS with ``make eco`` at
eight threads on a clean build folder, then through a full ``signoff run
signoff/pce.toml --record``. The signed-off database was built again on a
new clean folder from commit fd0d8f1 (same stage inputs). The flow figures
below repeated exactly (placement WNS, global-route usage and WNS, diodes,
finish WNS), and the two-round ECO gave the same sign-off slack. Its stage
times were 11, 5, 10, 37, 6 and 51 minutes, with the trimmed revision
running beside it at six threads. Its full run is the one now in
runs/signoff.csv. Synthesis gives 89,444 cells in the flow's count
and S = 1,397,687 um2 without the synthesis buffers, on the fixed outline of
2,456.64 x 1,534.68 um core (47.03% by the plan's definition) and a die of
2,476.80 x 1,557.36 um (3,857,269 um2).

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - placement with scan stitching and setup repair
     - 13
     - WNS +0.023 ns, hold -0.136 ns with ideal clocks, 56.5% standard-cell utilization
   * - clock tree, then the SDC again and repair
     - 6
     - 305 hold buffers, 63 setup buffers; SRAM clocks 0.25 to 0.97 ns ahead of the leaves
   * - global route and repair
     - 8
     - 0 overflow; Metal2 63.8%, Metal3 62.1%, Metal4 22.3%, Metal5 26.8%; WNS -0.071 ns
   * - detailed route
     - 31
     - 0 violations after 7 rounds, 312 antenna diodes, 0 antenna violations
   * - fill, report, GDS
     - 5
     - flow extraction WNS -0.656 ns, TNS -1.18 ns; flow IR estimate 1.08% VDD, 1.98% VSS
   * - ECO, two rounds on sign-off's parasitics (five threads)
     - 62
     - see below

The scan chains came out at 1,207 or 1,208 flops on each of the eight
``clk_core`` chains and 88 on ``clk_csr``, and ``make scan-check`` shifts
all nine at their traced lengths on the placed database.

ECO
---

On sign-off's extraction the finished database read -1.278 ns of setup and
-0.007 ns of hold. Sizing alone brought setup to +0.102 ns on the old wires.
Buffers then went in by rule for slew, capacitance and fanout, the eight
``scan_out`` ports got a buffer each (the stitching joins them to the last
flop's Q net, which also feeds logic), and four clock nets with a slow far
sink were split. The first round (commit d206b53 before these changes) wrote
its database after the flow's extraction, which drops the router's
minimum-area patches from every wire, and decided its buffers on the old
wires only, so a second round on its result was added and the write moved
ahead of the extraction.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, slow corner)
     - one round, commit d206b53
     - two rounds, commit 2ca9793
   * - setup WNS, func
     - -0.244 ns, 3 endpoints
     - +0.114 ns
   * - hold WNS, all corners
     - +0.027 ns
     - +0.032 ns
   * - slew and capacitance pins over
     - 5 and 2
     - 0 and 0
   * - output ports without a buffer
     - 8
     - 0
   * - port skew, ``clk_core``
     - 1.058 ns (limit 0.5)
     - within the limit
   * - routing rule markers
     - 19,280 (minimum area), 5 Metal2 spacing
     - 0

Sign-off
--------

The first full run was made on the one-round ECO database. Its verdict was
FAIL, and the groups that failed on their own figures were::

    OPEN  slack        setup/func/slow_1p08V_125C: -0.24431 ns, u_point.memory_clear$_DFF_PN1_/Q to
                       gen_port[2].u_tracker.u_state.u_macro/A_ADDR[2]; 3 of 20232 endpoints miss
    OPEN  electrical   5 slew pins over, worst gen_lane[1].u_nco.u_table.u_macro/A_REN 0.6494 ns
                       (at most 0.5952); 2 capacitance pins; 8 scan_out ports without a buffer
    OPEN  clocks       port_skew/func/slow_1p08V_125C/clk_core: 1.0576 ns (at most 0.5)
    FAIL  routing      rules/Min_Area/Metal2: 16769; Metal3: 1945; Metal4: 561; Metal_Spacing/Metal2: 5
    OPEN  drc          M2.d 88106, M3.d 10425, M4.d 3441, M2.b 2

The full run on the two-round ECO database (``signoff run signoff/pce.toml
-j 8 --record -D flow=build/flow -D variant=eco``, stage inputs of commit
fd0d8f1, signoff 1.6d) ends::

    PASS  drc          3 of 3 items passed, 6286 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with signoff/pending empty. The first attempt at this run was stopped by
the machine's memory limit (three sign-off runs side by side) before its
verdict; its groups up to lvs had passed on their own figures.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - value
   * - setup WNS, slow corner, func
     - +0.114 ns, ``u_scheduler.read_slot[0]`` to a lane 1 mixer multiplier
       register; +0.136 ns into the port 2 state SRAM, the one-round miss
   * - setup WNS, typical and fast corner
     - +2.156 ns, +2.932 ns
   * - hold WNS, every corner and mode
     - +0.032 ns (fast corner); +0.175 ns at the slow corner
   * - port skew, ``clk_core``
     - 0.431 ns (limit 0.5)
   * - clock slew, typical corner
     - 110 ps (limit 150)
   * - clock latency, slow corner
     - 2.62 ns
   * - placed cells, area, utilization of the core
     - 112,429 cells, 1,823,897 um2 with the SRAMs, 69.6%
   * - wire length
     - 5.76 m, 768,575 vias
   * - power, typical corner, workload activity
     - 40.4 mW (an estimate from a typical-corner model and zero-delay activity)
   * - static IR drop
     - 0.09% (ideal supplies on the TopMetal1 pins)
   * - DRC, router violations, LVS
     - 0, 0, clean with the SRAMs as black boxes
   * - coverage
     - 98.9% of lines, 97.8% of branches

The port skew came from the clock tree. The west sample registers hang on a
leaf buffer at 39 x 1,130 um whose parent stands at 607 x 578 um, and that
wire added about 0.85 ns. The ECO's clock rule moved the two slowest sinks
of that parent behind a buffer of their own, which brings the group to
0.431 ns. A tree that clusters the west port registers with a nearby parent
would remove the cause; it is not built.

The project's own checks on the same final database: ``make scan-check``
shifts all nine chains at their traced lengths (SCAN PASS, 9 chains, 9,745
flops), ``make check-floorplan`` on the ECO database passes every floorplan
and scan-plan rule after its chain tracing was taught the hold repair's delay
cells (it had stopped at the first one), and ``make xcheck`` passes.

SRAM clocks and hold (design review R13)
----------------------------------------

``make sram-hold`` reads hold at every SRAM input on the final database with
sign-off's SPEF, one corner per session. On the signed-off database the SRAM
clock pins arrive at 1.64 to 2.59 ns at the slow corner against a median of
2.72 ns at the registers, so 0.14 to 1.09 ns early. The worst hold at an SRAM
input is +0.402 ns at the slow corner and +0.061 ns at the fast corner
(``gen_lane[3].u_nco.u_table.u_macro/A_DIN[30]``), and no SRAM input misses.
The lane 3 table and the port 2 state SRAM get the least lead, because the
flow's repair and the ECO's clock rule put buffers on their long clock
branch. On the one-round ECO the figures were +0.660 ns and +0.224 ns.

Not run or still open
---------------------

- The trimmed revision: see runs/route-trim.rst.
- The clock tree's west branch (above) is mended by the ECO, not by the
  tree script.
