Trial synthesis and the lane count
==================================

The first full RTL (commit 83c368c, ``LANES = 4``) was synthesized with the
flow's Yosys script to count cells by unit, as the sizing rule asks. A
hierarchical run gave the counts by unit, and a flat run gave the netlist the
flow uses.

.. list-table:: Cells by unit, hierarchical synthesis, ``ABC_AREA = 1``
   :header-rows: 1

   * - unit
     - instances
     - cells each
     - cells
     - plan
   * - lane (NCO, interpolation, mixer)
     - 4
     - 7,418
     - 29,672
     - 14,000
   * - tracker port
     - 4
     - 13,150
     - 52,600
     - 15,200
   * - integrator
     - 8
     - 847
     - 6,776
     - 4,400
   * - result buffer and link
     - 1
     - 6,101
     - 6,101
     - 1,800
   * - point control and scheduler
     - 1
     - 2,853
     - 2,853
     - 900
   * - register port and file
     - 1
     - 2,275
     - 2,275
     - 1,500
   * - total
     -
     -
     - 101,100
     - 37,800

The 28 radix-4 Booth multipliers are half of it (50,692 cells): each tracker
port had three (two for the phase detector and the drift product), and each
lane four (two for interpolation and two for the mixer). The flat synthesis
of the same RTL gave 115,519 cells without the synthesis buffers, with
9,373 flip-flops and a standard-cell area S of 1,383,427 um2.

Four lanes already exceed 32,000 cells, so ``LANES`` stays 4 by the sizing
rule, and the planned size is corrected to the measured count. The count also
exceeds the 96,000 logic cells that the locked ``cells`` setting allows the
synthesized netlist, so the size was cut next.

.. list-table:: Flat synthesis after sharing the phase detectors (commit 33c975a)
   :header-rows: 1

   * - setting
     - logic cells (buffers and ties aside)
     - synthesis buffers
     - flip-flops
   * - ``ABC_AREA = 1``
     - 106,033
     - 115,327
     - 8,931
   * - ``ABC_AREA = 0``
     - 94,774
     - 104,080
     - 8,931

Sharing the two phase-detector multipliers of ports 0 and 2, and of ports 1
and 3, whose reference samples never arrive in the same beat, removed four
19 x 19 multipliers. What is open: the count is still above the plan, and with
``ABC_AREA = 1`` above the 96,000 ceiling. The next steps are a narrower NCO
slope product and the choice of synthesis script, judged at placement.
