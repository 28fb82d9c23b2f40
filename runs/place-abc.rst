ABC scripts and adder mapping at placement
==========================================

Two placements of commit 33c975a compared the flow's two ABC scripts,
``ABC_AREA = 1`` and ``ABC_AREA = 0``, with flat synthesis. They ran side by
side at four threads each (``make place`` with ``PCE_CORES=4``), each in the
outline computed from its own cell area, with scan flops, clock gates, OCV and
uncertainty in the timing and ideal clocks. Both took the new setup repair
after ``repair_design`` (``flow/place_repair.tcl``, margin 0.1 ns, the worst
10% of the violating endpoints).

.. image:: place-abc-area1.png

The picture is the placement density with ``ABC_AREA = 1``. The one with
``ABC_AREA = 0`` (``place-abc-area0.png``) looks the same.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``ABC_AREA = 1``
     - ``ABC_AREA = 0``
   * - logic cells after synthesis, buffers and ties aside
     - 105,925
     - 94,532
   * - S, synthesis buffers removed
     - 1,282,505 um2
     - 1,359,016 um2
   * - die
     - 2395.68 x 1508.22 um
     - 2449.92 x 1542.24 um
   * - setup WNS and TNS after ``repair_design``
     - -4.881 ns, -2049.0 ns, 1,616 endpoints
     - -5.924 ns, -2189.5 ns, 1,661 endpoints
   * - after the setup repair (its run time)
     - -3.093 ns, -1630.5 ns (594 s)
     - -4.847 ns, -1748.0 ns (805 s)
   * - after detailed placement, slow corner
     - -3.141 ns, -1684.8 ns, 1,485 endpoints
     - -4.889 ns, -1800.1 ns, 1,562 endpoints
   * - hold WNS, both corners, ideal clocks
     - -0.168 ns, 12 endpoints
     - -0.117 ns, 21 endpoints
   * - utilization after placement
     - 70%
     - 69%

Worst path families
-------------------

Worst slack of each endpoint family after detailed placement, with its
start and the number of cells on the worst path:

.. list-table::
   :header-rows: 1

   * - family
     - ``ABC_AREA = 1``
     - ``ABC_AREA = 0``
   * - ``u_result.staging`` from ``u_result.beat``
     - -3.14 ns, 69 cells
     - -1.93 ns, 43 cells
   * - tracker ``phase`` from ``u_scheduler.valid_in``
     - -2.57 ns, 66 cells
     - -4.89 ns, 73 cells
   * - tracker ``frequency_error`` from the ``ki`` register
     - -2.86 ns, 63 cells
     - -2.71 ns, 45 cells
   * - tracker ``error`` from the phase detector products
     - -2.63 ns, 60 cells
     - -2.78 ns, 40 cells
   * - integrator ``sum_i`` from ``u_scheduler.stage2_first``
     - -2.53 ns, 53 cells
     - -2.25 ns, 43 cells

Cause
-----

Each script turns some 48-bit and 32-bit adders into ripple chains of
``nand2`` and ``o21ai`` cells, but not the same ones: the integrator's
one-cycle accumulate has 53 cells on its worst path with one script and 43
with the other. Yosys does map ``$alu`` to a Kogge-Stone carry network (the
flow's ``-extra-map``), and the same accumulate synthesized alone maps to
25 cells. In the flat netlist, however, ABC
maps all of the logic in one run and takes the latest arrival of the deepest
cone as the required time of every output. Area recovery then stretches every
shorter cone, adders first, up to that depth. The stock ABC scripts carry no
delay target (yosys replaces ``{D}`` only in its own scripts). A target
written into the area script (``map -D 3500``, and 2500) changed neither the
cell count nor the integrator's ripple chain of about 45 ``nand2`` cells,
because the deepest cone already exceeds it.

Fix
---

The flow now synthesizes every adder and multiplier of 10 bits or more as a
wrapped operator (``SYNTH_WRAPPED_OPERATORS``, set in ``flow/synth.tcl``),
which ABC maps in a run of its own, and flattens the operators back into the
top before the netlist is written. A third placement of the same commit with
Han-Carlson adders, the default architecture, gave -4.369 ns and -844.0 ns
of TNS on 998 endpoints after ``repair_design``, against -4.881 ns,
-2049.0 ns and 1,616 endpoints with ``ABC_AREA = 1``. It was stopped during
its setup repair to free the threads, so its families below are from global
placement:

.. list-table::
   :header-rows: 1

   * - family
     - ``ABC_AREA = 1``
     - ``ABC_AREA = 0``
     - wrapped operators
   * - ``u_result.staging``
     - -3.14 ns, 69 cells
     - -1.93 ns, 43 cells
     - -4.37 ns, 41 cells
   * - tracker ``phase``
     - -2.57 ns, 66 cells
     - -4.89 ns, 73 cells
     - -0.33 ns, 28 cells
   * - tracker ``frequency_error``
     - -2.86 ns, 63 cells
     - -2.71 ns, 45 cells
     - -1.04 ns, 31 cells
   * - tracker ``error``
     - -2.63 ns, 60 cells
     - -2.78 ns, 40 cells
     - -3.00 ns, 44 cells
   * - integrator ``sum_i``
     - -2.53 ns, 53 cells
     - -2.25 ns, 43 cells
     - met
   * - logic cells
     - 105,925
     - 94,532
     - 101,279

What remained with wrapped operators is the record path of
``u_result.staging`` (receiver select, variable shift, rounding increment and
saturation in one stage) and the tracker ``error`` path, both RTL. Brent-Kung
adders were chosen (``SYNTH_WRAPPED_ADDERS = BRENT_KUNG``), because
Han-Carlson put the netlist above the 96,000 logic cells that the locked
``cells`` setting allows. Brent-Kung gave 95,903 logic cells on this commit,
with about the same depth on the worst paths of the unplaced netlist
(37 cells to ``u_result.staging`` against 36, 25 to the trackers against 22).

What failed or went unchecked
-----------------------------

The comparison ran on commit 33c975a. The pipelined RTL of commit 814ba1d
landed during these runs, so the chosen settings were judged on it in the
run recorded under "Placement with wrapped operators and setup repair". The path depths above come from static timing of the synthesized
netlists without placement, and the Brent-Kung netlist of this commit was not
placed. No clock tree or routing was run.
