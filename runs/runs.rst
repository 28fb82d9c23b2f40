Runs
====

Every run of the flow that decided something, with its record. Timing is at
the slow corner with OCV and uncertainty (hold over both corners), on
placement parasitics and ideal clocks unless the stage says otherwise. Area
is the synthesized standard-cell area S without the synthesis buffers, and
the utilization of the core by cells and macros at the last stage reached.

.. list-table::
   :header-rows: 1

   * - run, under its record's title
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area
   * - First placement of the base outline
     - b15578f
     - detailed placement
     - -4.413
     - -1967.7
     - -0.186
     - not run
     - not run
     - 1,383,427 um2, 68.6%
   * - the same, trimmed outline
     - b15578f
     - detailed placement
     - -4.218
     - -2139.1
     - -0.252
     - not run
     - not run
     - 1,383,427 um2, 74.2%
   * - Trial clock tree and global route of the first placement
     - b15578f
     - global route, stopped
     - not judged
     - not judged
     - not judged
     - 45
     - not run
     - 1,383,427 um2
   * - ABC scripts and adder mapping at placement, ``ABC_AREA = 1``
     - 33c975a
     - detailed placement
     - -3.141
     - -1684.8
     - -0.168
     - not run
     - not run
     - 1,282,505 um2, 70%
   * - the same, ``ABC_AREA = 0``
     - 33c975a
     - detailed placement
     - -4.889
     - -1800.1
     - -0.117
     - not run
     - not run
     - 1,359,016 um2, 69%
   * - the same, wrapped operators with Han-Carlson adders
     - 33c975a
     - placement resizer, stopped
     - -4.369
     - -844.0
     - not reported
     - not run
     - not run
     - 1,453,529 um2
   * - Placement of the pipelined RTL
     - 814ba1d
     - detailed placement
     - -0.007
     - -0.013
     - -0.131
     - not run
     - not run
     - 1,314,952 um2, 67%
   * - Placement with wrapped operators and setup repair
     - 0067c56
     - detailed placement
     - +0.022
     - 0
     - -0.087
     - not run
     - not run
     - 1,397,687 um2, 66%
   * - the same, trimmed outline
     - 0067c56
     - detailed placement
     - -0.127
     - -0.427
     - -0.105
     - not run
     - not run
     - 1,397,687 um2, 71.7%
   * - Trial clock tree and route of the pipelined placement
     - 814ba1d
     - GDS, every timing repair skipped
     - not judged
     - not judged
     - not judged
     - 0
     - 0 router markers, signoff routing clean
     - 1,314,952 um2, 70%
   * - First full pass of the base revision, one-round ECO
     - d206b53
     - GDS and full sign-off
     - -0.244
     - -0.305
     - +0.027
     - 0
     - minimum-area markers (patches lost by the ECO)
     - 1,397,687 um2, 69.5%
   * - the same, two-round ECO (sign-off of slack, electrical, clocks, routing only)
     - 2ca9793
     - GDS
     - +0.114
     - 0
     - +0.032
     - 0
     - sign-off routing clean, deck not run
     - 1,397,687 um2
   * - the same, two-round ECO, rebuilt on a clean folder: SIGNOFF PASS
     - fd0d8f1
     - GDS and full sign-off
     - +0.114
     - 0
     - +0.032
     - 0
     - 0 (deck and sign-off routing)
     - 1,397,687 um2, 69.6%
   * - First full pass of the trimmed revision, two-round ECO
     - fd0d8f1
     - GDS and full sign-off, not recorded
     - +0.133
     - 0
     - +0.026
     - 0
     - 0 (deck and sign-off routing)
     - 1,397,687 um2, 75.4%
   * - Clock tree with port register leaves, tree stage (runs/clock-tree.rst)
     - 8480cd5
     - clock tree with repair
     - +0.055
     - 0
     - +0.050
     - not run
     - not run
     - 1,397,687 um2
   * - Base revision on the port register leaves, finished database before the ECO (sign-off clocks and slack only)
     - 8480cd5
     - GDS
     - -1.381
     - -12.92
     - +0.010
     - 0
     - 0 router violations
     - 1,397,687 um2
   * - the same, two-round ECO (full sign-off stopped during drc)
     - 8480cd5
     - GDS, sign-off without drc
     - +0.023
     - 0
     - +0.031
     - 0
     - not finished
     - 1,397,687 um2
   * - the same, third round with every rule (a clock net split by name)
     - 2c84a50
     - GDS, sign-off timing
     - -0.730
     - -34.69
     - -0.714
     - 0
     - not run
     - 1,397,687 um2
   * - the same, third round with the SRAM output rule alone: SIGNOFF PASS
     - 8329887
     - GDS and full sign-off
     - +0.118
     - 0
     - +0.031
     - 0
     - 0 (deck and sign-off routing)
     - 1,397,687 um2, 69.5%
   * - Trimmed revision as an ECO on the earlier base database, three ECO rounds, trial (runs/eco-trim.rst)
     - d36b3ab
     - GDS, sign-off without drc, lvs and power
     - +0.106
     - 0
     - +0.032
     - 0
     - 0 router violations, deck not run
     - 1,397,687 um2, 75.7%
   * - Trimmed revision as an ECO on the rebuilt base's final database, ``make trim`` at ten threads: SIGNOFF PASS (runs/eco-trim.rst)
     - 2e338fc
     - GDS and full sign-off with --record
     - +0.139
     - 0
     - +0.033
     - 0
     - 0 (deck with extra rules and sign-off routing)
     - 1,397,687 um2, 75.7%
   * - Base revision, release run (runs/release-1.0.rst)
     - 3439a46
     - ``signoff run --release``: SIGNOFF PASS
     - +0.118
     - 0
     - +0.031
     - 0
     - 0 (deck without extra rules)
     - 1,397,687 um2, 69.5%
   * - Trimmed revision, release run (runs/release-1.0.rst)
     - eaf3cbd
     - ``signoff run --release``: SIGNOFF PASS
     - +0.139
     - 0
     - +0.033
     - 0
     - 0 (deck without extra rules)
     - 1,397,687 um2, 75.7%
   * - Release 1.0: clean ``make signoff`` of both revisions, base and trimmed (runs/release-1.0.rst)
     - 06a25ba
     - both revisions rebuilt, views, sign-off and ``--release``: SIGNOFF PASS each
     - +0.118 / +0.139
     - 0
     - +0.031 / +0.033
     - 0
     - 0 (deck without extra rules; density rules not run)
     - 1,397,687 um2, 69.5% / 75.7%
   * - Fill of the base revision, trial on the finish-stage database (runs/fill-base.rst)
     - 3f07595
     - finish stage of the base with metal, Activ and GatPoly fill; density run; timing estimate
     - -0.748 flow's extraction without fill; -1.112 with the fill as ground (estimate)
     - -1.266 / -7.463 (same cases)
     - +0.010 / +0.018 (same cases, fast corner)
     - 0
     - 0 markers of the main rule set; density: all rules of the block's layers pass but M2.j (29.7%) and M3.j (33.3%)
     - 1,397,687 um2
   * - Core reset at a table write, functional ECO of the base revision (runs/table-write-reset.rst)
     - 568962e
     - functional ECO on the routed database, fill, sign-off: SIGNOFF PASS
     - +0.132
     - 0
     - +0.023
     - 0
     - 0 (deck without extra rules; density rules not run)
     - S not measured for this netlist, 69.8%
   * - the same, trimmed revision
     - 568962e
     - functional ECO on the routed database, fill, sign-off: SIGNOFF PASS
     - +0.119
     - 0
     - +0.031
     - 0
     - 0 (deck without extra rules; density rules not run)
     - S not measured for this netlist, 76.1%
