Placement with wrapped operators and setup repair
=================================================

The run placed commit 0067c56, the pipelined RTL, with the flow settings
chosen from the ABC comparison: flat synthesis with every adder and
multiplier mapped as a wrapped operator with Brent-Kung carry networks, and a
setup repair after ``repair_design`` at placement (margin 0.1 ns, the worst
10% of the violating endpoints). It was the CI sequence (``.ci/run``) in a
clean clone of the commit with these flow files, at eight threads, with
``CI=true`` and an empty ``HOME``. Scan flops, clock gates, OCV and
uncertainty were in the timing, with ideal clocks.

.. image:: place-wrapped.png

The picture is the placement density. The macros sit as in the earlier
runs, and the densest areas are again the lane channels beside the table
cluster.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - pipelined RTL, ``ABC_AREA = 1`` (814ba1d)
     - this run (0067c56)
   * - logic cells after synthesis, buffers and ties aside
     - 106,018
     - 89,429
   * - flip-flops
     - 9,741
     - 9,745
   * - S, synthesis buffers removed
     - 1,314,952 um2
     - 1,397,687 um2
   * - die
     - 2418.72 x 1523.34 um
     - 2476.80 x 1557.36 um
   * - setup WNS and TNS after ``repair_design``
     - not reported
     - -0.823 ns, -136.9 ns, 703 endpoints
   * - after the setup repair (34 s)
     - not run
     - +0.076 ns, 0 ns
   * - after detailed placement, slow corner
     - -0.007 ns, -0.013 ns, 4 endpoints
     - +0.022 ns, 0 ns
   * - hold WNS, both corners, ideal clocks
     - -0.131 ns, 28 endpoints
     - -0.087 ns, 23 endpoints
   * - utilization after placement (cells and macros)
     - 67%
     - 66%

Report lines
------------

From ``flow/place_repair.tcl`` in the resizer log, and from the placement
timing report (``make place-report``)::

    worst slack max -0.823
    tns max -136.936
    [INFO RSZ-0094] Found 703 endpoints with setup violations.
    worst slack max 0.076
    tns max 0.000

    worst slack max 0.022
    tns max 0.000
    place_report: setup violating endpoints 0
    worst slack min -0.087
    place_report: hold violating endpoints 23

Paths
-----

Before the setup repair the worst endpoint was the table read data register
``gen_lane[0].u_nco.table_read_data[5]``, behind the 256x32 read at the slow
corner, which the setup repair recovered by sizing and buffering. That is
placement, not RTL.
After detailed placement the worst path runs from
``gen_lane[2].u_nco.sine_product[5]`` to ``gen_lane[2].u_nco.lo_fifo[36]``
(+0.022 ns, 26 cells): the sticky bits, the 16-bit rounding increment (now a
prefix adder of about ten cells), the saturation test and the output select
of the NCO interpolation, in one stage. The next ones are the same path in
the other lanes.
The hold misses are at the SRAM data inputs (``A_DIN``), which the early SRAM
clock of the design review's R13 covers after the clock tree.

Continuous integration
----------------------

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - tools and Python packages
     - 2 s
   * - ``make test``
     - 110 s
   * - ``signoff run --only lock,design,bench,mutants``
     - 175 s
   * - ``make place`` (synthesis to detailed placement)
     - 1,040 s
   * - ``make ci-flow-checks``
     - 18 s
   * - ``make check-floorplan``
     - 8 s
   * - ``make signoff-early``
     - 51 s
   * - total
     - 1,404 s

Every step passed. Within ``make place``, synthesis took 2.5 minutes, global
placement 6, and the resizer with the setup repair 3.4.

Trimmed outline
---------------

The same netlist was placed in the trimmed outline (``make place-trim``, four
threads), and ``make check-floorplan-trim`` passed on it.

.. image:: place-wrapped-trim.png

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - trimmed
   * - starting utilization
     - 47.0%
     - 52.4%
   * - setup WNS and TNS after ``repair_design``
     - -0.823 ns, -136.9 ns
     - -1.003 ns, -33.1 ns
   * - after the setup repair
     - +0.076 ns, 0 ns
     - -0.004 ns, -0.007 ns
   * - after detailed placement
     - +0.022 ns, 0 ns
     - -0.127 ns, -0.427 ns, 7 endpoints
   * - hold WNS, ideal clocks
     - -0.087 ns
     - -0.105 ns
   * - utilization after placement
     - 66%
     - 71.7%

In the trimmed outline the worst paths are the register-file negation into
``lock_threshold_negative`` (-0.127 ns) and the tracker ``error`` register of
port 2 (-0.07 ns), which legalization moved after the repair.

SRAM clocks at the tree
-----------------------

The clock tree step was tried on this placement with the new hooks
(``flow/cts_pre.tcl`` takes the eight SRAM clock pins off ``clk_core``
before the tree is built, ``flow/cts_post.tcl`` hangs them on the ungated
tree about 1.0 ns ahead of the register leaves). The leaves arrive at
2.765 ns at the slow corner. The SRAM clock pins came out 0.69 to 0.95 ns
ahead of them, since the buffers that ``repair_clock_nets`` puts on the new
branches add up to 0.3 ns. Hold at every SRAM input was then met, and the
closest setup at an SRAM input was +0.05 ns (``A_ADDR`` of a table SRAM), so
a larger lead would cost setup there. These figures come from the SRAM step
of the follow-up hook run on the built tree in a session of its own. The
post-tree repair was not run, so no post-tree timing is recorded.

What failed or went unchecked
-----------------------------

The lock check was not applicable in the clone, since its locked copy lies
outside the repository. The trimmed outline meets the placement target but not zero
slack (-0.127 ns). The placement check of ``signoff --early`` is not
applicable to a placed database before the tree. No clock tree, routing or
extraction is in these figures, so they rest on ideal clocks and placement
parasitics.
