Placement of the pipelined RTL
==============================

The run placed commit 814ba1d, in which the tracking loop, the record
formatting and the NCO were pipelined for the paths that the first placement
(place-base.rst) showed. It used ``make -f flow/flow.mk place`` at four
threads with flat synthesis (``SYNTH_HIERARCHICAL=0``) and ``ABC_AREA = 1``,
with scan flops, clock gates, OCV and uncertainty in, and ideal clocks.

.. image:: place-pipelined.png

The picture is the placement density. The macros sit as before; the densest
areas are the lane channels above and below the table cluster and the bands
along the north and south state SRAMs.

Cause and fix
-------------

Every path family of the first placement came from logic that the RTL put in
one stage: a 48-bit rounding increment behind a receiver select, a five-input
phase update behind a high-fanout bank select, and variable shifts with their
rounding ahead of an add. The specification gave the loop one more stage (v
at E + 8, the drift product three stages), and the RTL now forms the phase
error from the multipliers' carry-save pairs, keeps f + v as one register per
bank, decodes the gain masks into registers and formats records ahead of the
link.

.. list-table::
   :header-rows: 1

   * - figure
     - first placement (b15578f)
     - this run (814ba1d)
   * - setup WNS, slow corner
     - -4.413 ns
     - -0.007 ns
   * - setup TNS
     - -1967.7 ns
     - -0.013 ns
   * - setup violating endpoints
     - 1,585
     - 4
   * - hold WNS, both corners, ideal clocks
     - -0.186 ns
     - -0.131 ns
   * - logic cells after synthesis
     - 115,519
     - 106,018
   * - flip-flops
     - 9,373
     - 9,741
   * - S (synthesis buffers removed)
     - 1,383,427 um2
     - 1,314,952 um2
   * - die
     - 2467.20 x 1553.58 um
     - 2418.72 x 1523.34 um
   * - utilization after placement (cells and macros)
     - 68.6%
     - 67%

Report lines
------------

::

    worst slack max -0.007
    tns max -0.013
    place_report: setup violating endpoints 4
    worst slack min -0.131
    place_report: hold violating endpoints 28

The remaining setup misses are 0.01 ns or less: the E + 6 rounding increment
into the normalized error, whose adder the synthesis maps as a ripple chain.
The worst hold path ends at a state SRAM input (``A_DIN`` of
``gen_port[0].u_tracker.u_state.u_macro``), which the early SRAM clock of the
specification (design review R13) is meant to cover after the clock tree.

What is open
------------

The placement target of -0.43 ns (5% of the period) is met with a margin of 0.42 ns. The logic-cell
count is above the 96,000 that the locked ``cells`` setting allows the
synthesized netlist. No clock tree, routing or extraction was run, so the
figures rest on ideal clocks and placement parasitics.
