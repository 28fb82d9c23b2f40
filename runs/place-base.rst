First placement of the base outline
===================================

The run placed the first full RTL of the engine in the base outline with scan
flops, clock gates, OCV and uncertainty in the timing. It was made with
``make -f flow/flow.mk place`` at eight threads, with flat synthesis
(``SYNTH_HIERARCHICAL=0`` on the command line) and with ``rtl/pce_round.sv``
added to the file list, which ``design.json`` did not yet name.

.. image:: place-base.png

The picture shows the placement density over the placed die. The eight SRAMs
sit as planned: the state pairs flush with the south and north core edges and
the table cluster at the west edge of the middle band.

Cause
-----

The synthesized netlist is about three times the planned size, so the outline
computed from it is much larger than the plan's, and the logic between the
registers is too deep for the 8.695 ns clock in several units. Placement
itself is legal and the floorplan holds to the plan, but the slow-corner
setup slack is ten times the placement target of 0.43 ns (5% of the period).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized standard-cell area S (synthesis buffers removed)
     - 1,383,427 um2 in 115,519 cells
   * - flip-flops, all replaced by ``sg13g2_sdfrbpq_1``
     - 9,373
   * - die and core
     - 2467.20 x 1553.58 um, core 2447.04 x 1530.90 um
   * - starting utilization
     - 46.9%
   * - placed cells, utilization with macros
     - 145,671, 68.6% of the core
   * - setup WNS and TNS, slow corner, ideal clocks
     - -4.413 ns, -1967.7 ns, 1,585 endpoints
   * - hold WNS, both corners, ideal clocks
     - -0.186 ns, 23 endpoints

Report lines
------------

From the placement timing report (``make -f flow/flow.mk place-report``)::

    worst slack max -4.413
    tns max -1967.661
    place_report: setup violating endpoints 1585
    worst slack min -0.186

The worst path runs from ``u_result.beat[1]`` through the receiver select,
a 48-bit round to nearest even and the saturation into ``u_result.staging[56]``
(12.49 ns of logic and wire against 8.07 ns). The next path families start at
``u_point.active_bank`` and end at the trackers' ``phase`` registers
(-3.51 ns), and run from ``KI`` in the register file into the trackers'
``frequency_error`` (-3.40 ns) and from the phase detector product into
``error`` (-3.10 ns).

What failed or went unchecked
-----------------------------

One flop, ``u_csr.u_register_file.state_strobe``, was upsized during
placement before the chains were stitched, so the stitch skipped it. Both
``scripts/check_floorplan.py`` and ``scripts/ci_flow_checks.tcl`` report it
(an unconstrained ``SCD`` pin). The stitch now takes every drive strength of
the scan flop, and the next run will show the fix. No clock tree, routing or
IR analysis was run, so the figures rest on ideal clocks and placement
parasitics.

Trimmed outline
---------------

The same netlist was placed with the strip taken off the north edge
(``make -f flow/flow.mk place-trim``), as an early look at the lane channels
in the trimmed middle band. The stitch fix was in this run, and every one of
the 9,373 flops is on a chain.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - trimmed
   * - die height
     - 1553.58 um
     - 1428.84 um (strip 124.74 um, 8.03%)
   * - starting utilization
     - 46.9%
     - 52.4%
   * - utilization with macros after placement
     - 68.6%
     - 74.2%
   * - setup WNS, TNS (slow corner)
     - -4.413 ns, -1967.7 ns
     - -4.218 ns, -2139.1 ns
   * - hold WNS
     - -0.186 ns
     - -0.252 ns
   * - floorplan and scan check
     - one unstitched flop
     - passed

The channels above and below the table cluster and the band along the north
pair's pin edge are full in the trimmed density map. West, east and south pins
kept their coordinates between the two placements, and the sequencer pins
moved down by the strip with their x coordinates and order unchanged.
