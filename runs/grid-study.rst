Power grid study on the placed design
=====================================

Why: the flow's static analysis of the trial route read 8.14% of drop on VDD
and 10.84% on VSS at the slow corner (runs/route-pipelined.rst), against the
specification's 3% per rail.

What was run: ``flow/ir_estimate.tcl`` on the clock-tree database of the
frozen RTL (commit 5b78e35, flow of that commit, ``make cts``, 8 threads). For
each grid the script removes the grid, rebuilds it with pdngen from the grid
script named, and runs OpenROAD's static analysis on both nets. Power comes
from the typical corner (1.20 V, 25 C) with an input activity of 0.1 and
placement parasitics: 0.532 W in all (0.296 W internal, 0.236 W switching).
The figures are estimates that compare grids. Sign-off judges the drop at the
workload's power on the routed layout.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
     - worst node
   * - A: TopMetal1 straps 4.0 um every 75.6 um for each net, no ring (the grid
       of commit 5b78e35)
     - 2.82%
     - 3.76%
     - VDD at the west core edge (x 14 um), VSS in the north channel between
       the state SRAMs
   * - B: A with a core ring on Metal5 and TopMetal1 (3.0 um, 1.7 um apart)
       that the rails reach
     - 2.16%
     - 3.76%
     - VDD at a rail end beside table SRAM lane1, 54 um from the first strap
   * - C: B with straps 6.0 um every 56.7 um
     - 2.18%
     - 2.62%
     - VDD between two straps in the middle band
   * - D: B with straps 3.0 um every 37.8 um
     - 1.00%
     - 1.24%
     -
   * - E: B with straps 4.0 um every 37.8 um and four via columns under each
       strap
     - 1.02%
     - 1.28%
     -

What the voltage maps show: the Metal1 rails and the Metal5 stripes both run
east-west, so a rail is fed only where a TopMetal1 strap or the ring crosses
it. The worst nodes were always on a rail between two feeds, or on a rail end
at the core edge or at an SRAM's halo, and the drop grew with the unfed
length: the ring removed the core-edge ends (A to B on VDD), and the strap
pitch set the rest (B, C, D). The analysis also showed steps of 25 to 40 mV
across a single strap on some rails, with one side of the strap fed and the
other not; this was not explained, and it may be how the analysis meshes a
rail at a via stack. A shorter pitch shrinks it with the rest.

Chosen: E, now in floorplan/pdn.tcl. Its via stacks are four columns and
1.52 um wide (measured in the new floorplan database), in place of ten columns
and 3.98 um, so the stacks block about 8% of the Metal2 and Metal4 tracks in
the rows, against about 11% for grid A, whose stacks came every 75.6 um. Whether
routing still converges is judged at the global route of the next run.

Check on that run's own placement (``make place`` of commit 6241a5d, grid E
built by the floorplan stage, ``PCE_PDN=keep``): 0.96% on VDD and 1.59% on
VSS at 0.472 W by the same estimate.
