Base revision
=============

.. image:: route-base.png

The picture is the routed and filled layout of the base revision after its
ECO (stage inputs of commit 8329887), with the table SRAM cluster at the
west of the middle band and the state SRAMs along the north and south edges.

The frozen RTL (814ba1d) was taken through ``make eco`` at eight threads. The
synthesis, floorplan and placement stages were those of the signed-off build
of commit fd0d8f1, whose stage inputs are unchanged (their digests matched,
so make reused them). The clock tree and everything after it were built
afresh on the port register leaves of runs/clock-tree.rst. Synthesis gives
89,444 cells in the flow's count and S = 1,397,687 um2 without the synthesis
buffers, on the fixed outline of 2,456.64 x 1,534.68 um core (47.03% by the
plan's definition) and a die of 2,476.80 x 1,557.36 um (3,857,269 um2).

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - placement with scan stitching and setup repair (reused)
     - 13
     - WNS +0.023 ns, hold -0.136 ns with ideal clocks, 56.5% standard-cell utilization
   * - clock tree with port register leaves, then the SDC again and repair
     - 13
     - port registers within 0.132 ns (slow) and 0.214 ns (fast) of the mean; 340 hold buffers, 85 setup buffers
   * - global route and repair
     - 10
     - 0 overflow; Metal2 63.8%, Metal3 62.1%, Metal4 22.3%, Metal5 26.8%; WNS +0.001 ns, hold +0.051 ns
   * - detailed route
     - 37
     - 0 violations, 319 antenna diodes, 0 antenna violations
   * - fill, report, GDS
     - 7
     - flow IR estimate 1.08% (an estimate at default activity)
   * - ECO, three rounds on sign-off's parasitics
     - 88
     - see below

ECO
---

Each round reads sign-off's extraction of its starting database. The
finished database read -1.381 ns of setup (into the lane 2 clock gate's
enable) and +0.010 ns of hold. The first round sized cells to +0.101 ns,
added buffers for 10 fanout, 47 input-slew and 16 driver targets, buffered
the eight ``scan_out`` ports, and split three clock nets with a slow sink:
one tracker leaf with 167 ps of typical-corner slew and two SRAM clock
branches. The port groups needed no clock split. The second round started
at -0.228 ns and +0.009 ns below the hold margin, sized to +0.120 ns, and
added five buffers. Its database passed every timing group of sign-off
(setup +0.023 ns, hold +0.031 ns) but one SRAM output drove 65 fF against
its 64 fF limit (``gen_port[1].u_tracker.u_state.u_macro/A_DOUT[12]``), which
the ECO's timer does not report for a macro pin.

The third round therefore buffers every SRAM output over 60 fF (six of them,
61.0 to 65.0 fF) and applies no other rule. Its first try ran every rule,
and the fanout rule, which counts antenna diodes as loads, split the clock
net ``delaybuf_13_clk_core`` by name and put the ``gen_pair[0]`` clock gate
behind a ``sg13g2_buf_4``. Sign-off of that database read -0.730 ns of setup
and -0.714 ns of hold into ``gen_pair[0]``, so it was dropped.

.. list-table::
   :header-rows: 1

   * - figure (sign-off extraction, slow corner)
     - finished
     - round 1
     - round 2
     - round 3
   * - setup WNS, func
     - -1.381 ns
     - -0.228 ns
     - +0.023 ns
     - +0.118 ns
   * - hold WNS, every corner
     - +0.010 ns
     - -0.009 ns
     - +0.031 ns
     - +0.031 ns
   * - pins over a limit
     - 1 clock slew (typical)
     - not read
     - 1 SRAM output, 65 fF
     - none


Sign-off
--------

``signoff run signoff/pce.toml -j 10 --record -D flow=build/flow -D
variant=eco`` (``make signoff-base``, signoff 1.6d) on the final database of
commit 8329887, with the feed points of ``signoff/pce_feed.toml`` as the
supply sources:

::

    PASS  drc          3 of 3 items passed, 6094 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with signoff/pending empty.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - value
   * - setup WNS, slow corner, func
     - +0.118 ns, ``u_scheduler.valid_in[2]`` to the lane 2 table SRAM;
       +0.121 ns ``u_scheduler.read_slot[0]`` to a lane 1 mixer multiplier
       register
   * - setup WNS, typical and fast corner
     - +2.187 ns, +2.933 ns
   * - hold WNS, every corner and mode
     - +0.031 ns (fast corner, ``u_scheduler.sample[24]`` to a lane 1 LO
       FIFO register); +0.171 ns at the slow corner
   * - port skew, ``clk_core``
     - 0.195 ns (limit 0.5); 0.201 ns on the finished database before
       the ECO
   * - clock slew, typical corner
     - 111 ps (limit 150 ps)
   * - clock latency, slow corner
     - 2.55 ns (2.62 ns on the stock tree)
   * - placed cells, utilization of the core
     - 112,428 cells, 69.5%
   * - wire length
     - 5.76 m, 767,451 vias
   * - power, typical corner, workload activity
     - 40.0 mW (an estimate from a typical-corner model and zero-delay
       activity)
   * - static IR drop at the chip grid's feed points
     - 0.06% VDD, 0.05% VSS (1,386 and 1,340 points)
   * - DRC, router violations, LVS
     - 0, 0, clean with the SRAMs as black boxes

The project's own checks on the same final database: ``make scan-check``
shifts all nine chains at their traced lengths (SCAN PASS, 9 chains, 9,745
flops), ``make check-floorplan`` passes every floorplan and scan-plan rule,
and ``make xcheck`` passes. ``make views-base`` wrote the hand-off views from
the run's SPEF, and ``signoff run --only rebuilt`` finds the committed
abstract and models equal to them (4 of 4 items).


SRAM clocks and hold (design review R13)
----------------------------------------

``make sram-hold`` reads hold at every SRAM input on the final database
with sign-off's SPEF, one corner per session. The SRAM clock pins arrive at
1.68 to 2.36 ns at the slow corner against a median of 2.68 ns at the
registers, so 0.32 to 1.00 ns early. The worst hold at an SRAM input is
+0.235 ns at the slow corner and +0.032 ns at the fast corner
(``gen_lane[1].u_nco.u_table.u_macro/A_DIN[26]``), and no SRAM input
misses. On the earlier pass the figures were +0.402 ns and +0.061 ns.


Earlier pass, commit 6b71093
----------------------------

The first signed-off build (stock clock tree, two ECO rounds) ended in
SIGNOFF PASS with setup +0.114 ns, hold +0.032 ns and port skew 0.431 ns.
Its port skew rested on the ECO's clock rule, which split the west port
registers' leaf net (1.058 ns before the split). Its static IR drop (0.09%)
was read with every TopMetal1 pin as an ideal source. Both are replaced
here: the tree keeps the port registers within the limit by itself, and the
drop is read at the feed points of the chip grid in doc/integration.rst.

Not run or still open
---------------------

- The trimmed revision: only a trial on the earlier base database
  (runs/eco-trim.rst).
- The clock trunk to the logic regions is still the builder's H-tree; only
  the port registers have leaves of their own.
- The synthesis, floorplan and placement stages were reused from the build
  of commit fd0d8f1 (same stage inputs), not rerun.
- The third ECO round was run by hand from the second round's result with
  the committed recipe's settings, after a first try whose fanout rule broke
  a clock net; a clean ``make eco`` runs all three rounds.

