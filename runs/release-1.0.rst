Release 1.0: the clean make signoff of both revisions
=====================================================

Release 1.0 is one clean ``make signoff`` of both revisions in which both
give SIGNOFF PASS and every own check passes, then ``signoff run
--release`` on each configuration. That run was made on commit 06a25ba
(tag v1.0) in a fresh clone with an empty build folder, at the pinned
thread counts. It ended with exit status 0 and every step of
build/signoff/summary.txt at pass. The release runs at the end of this
record, made earlier in the stage-by-stage build folder, are kept as they
were.

The clean run
-------------

``git clone`` of the repository, ``build`` a link to a new empty folder,
``make signoff``. Two invocations of ``make signoff`` in the same clone and
build folder made the run:

1. On commit 91aedbc, from 13:26 to 16:41 UTC. It built the base revision
   from the RTL through synthesis, floorplan, placement, clock tree, routes,
   fill and its three ECO rounds to the final database and GDS in 2 h 36 min
   at eight threads, then started the base's views, sign-off and release
   run beside the trimmed ECO. The trimmed ECO's first stage (trim.tcl,
   11 min) passed; its next stage failed at once: the ORFS steps of detailed
   route, fill cells and the route copy are make targets with no
   prerequisites among themselves, and under the ``make -j 2`` of
   ``make signoff`` they started together, so the copy of the fill
   database found no file (``cp: cannot stat .../5_3_fillcell.odb``).
   The base's sign-off had passed (SIGNOFF PASS pce: 31 passed); the run
   was stopped during the base's release run.
2. Commit 06a25ba runs the ORFS steps with ``-j 1``. Its ``make signoff``
   in the same clone and build folder, from 16:41 to 19:09 UTC (2 h 28 min,
   856% CPU), found the base's stages and the trimmed start and placement
   stages up to date by their input digests (their inputs are the same at
   both commits) and ran everything else: the trimmed route, fill, three
   ECO rounds and GDS, the views of both revisions, both sign-off runs,
   both release runs, and every own check and probe.

So the databases of the base and of the trimmed placement were built by
the first invocation and every check ran in the second. From the clone to
the last result: 5 h 43 min, of which 27 minutes passed between the failed
stage and the second invocation.

Stage times of the clean run:

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - base synthesis, floorplan, placement
     - 16 min (13:26 to 13:42)
   * - base clock tree, global route
     - 21 min
   * - base detailed route, fill, report, GDS
     - 40 min (detailed route 33 min)
   * - base ECO rounds 1, 2, 3, then report and GDS
     - 32, 25, 15 and 8 min (each round with sign-off's extraction before it)
   * - trimmed start and trim.tcl (first invocation)
     - 11 min
   * - trimmed detailed route, fill, report
     - 49 min (detailed route 42 min)
   * - trimmed ECO rounds 1, 2, 3, then report and GDS
     - 28, 14, 14 and 9 min
   * - base views, sign-off, release run, own checks (beside the trimmed ECO, five threads)
     - 6, 26, 26 and 4 min
   * - trimmed views, then sign-off, release run and own checks side by side
     - 9 min, then 26 min

build/signoff/summary.txt at the end::

    pass  views of the base revision
    pass  signoff run signoff/pce.toml
    pass  signoff run --release signoff/pce.toml
    pass  scan shift on the base final database
    pass  four-state reset check
    pass  floorplan and scan plan on the base final database
    pass  views of the trimmed revision
    pass  scan shift on the trimmed final database
    pass  floorplan and scan plan on the trimmed final database
    pass  pins of the kept edges
    pass  probe: pin comparison on a moved pin
    pass  probe: views check on a fast model that is the slow one
    pass  probe: timing model on a SPEF of the other revision
    pass  signoff run --release signoff/pce_trim.toml
    pass  signoff run signoff/pce_trim.toml

The verdicts::

    SIGNOFF PASS pce: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS pce: 31 passed; not applicable: frozen, levels, faults        (--release)
    SIGNOFF PASS pce_trim: 32 passed; not applicable: levels, faults
    SIGNOFF PASS pce_trim: 32 passed; not applicable: levels, faults          (--release)

Figures of the clean run, from sign-off's report of each configuration
(the same in the release runs):

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - trimmed
   * - setup slack, slow corner with OCV and uncertainty
     - +0.118 ns
     - +0.139 ns
   * - hold slack, every corner and mode
     - +0.031 ns
     - +0.033 ns
   * - port skew, clock slew
     - 0.195 ns, 111 ps
     - 0.215 ns, 101 ps
   * - static IR drop (typical corner, an estimate), power
     - 0.057%, 40.0 mW
     - 0.052%, 40.0 mW
   * - placed cells, utilization, wire
     - 112,428, 69.5%, 5.76 m
     - 112,395, 75.7%, 5.69 m
   * - die area
     - 3,857,269 um2
     - 3,548,313 um2
   * - DRC markers (main rules), LVS
     - 0, clean
     - 0, clean
   * - ``frozen`` against the base
     -
     - 91 cells added, 0 removed, 53 resized, 98,439 moved
   * - own checks
     - SCAN PASS (9 chains, 9,745 flops), reset check pass, floorplan PASSED
     - SCAN PASS, floorplan PASSED, pin comparison PASS (61 west, 108 south, 67 east same; 15 north lowered 124.74 um in order)

Each configuration's ``record`` check passed: the figures are within its
bounds of runs/signoff.csv, which holds the figures of the earlier full runs.

The final databases of the clean run against those of the stage-by-stage
build that was signed off before (sha256):

.. list-table::
   :header-rows: 1

   * - file
     - result
   * - base 2_floorplan.odb, 3_place.odb, 4_cts.odb, 5_2_route.odb, 6_final.odb of the route, eco/6_final.odb, eco/6_final.v
     - identical
   * - base 1_2_yosys.v
     - differs only in the source paths of its attributes
   * - trimmed 5_trim_start.odb, 5_0_trim_place.odb, 5_2_route.odb, 6_final.odb, eco/6_final.odb
     - identical
   * - trimmed 5_1_grt.odb
     - differs (not examined; the routed database after it is identical)
   * - trimmed eco/6_final.gds
     - same size; the 1,674 bytes that differ all lie in the date fields of the 279 library and structure header records (a record-by-record comparison)

What the clean run did not check or found:

- The kit's extra DRC rules were not run (``[decks] extra_rules = false``;
  a release leaves them out too). Both final databases passed them in
  earlier full runs (runs/route-base.rst, runs/eco-trim.rst).
- The kit's density rules are not run by the configurations
  (``decks.density`` unset), and the flow inserts no metal or active fill.
  A trial of the base's final GDS with density on (below) fails them.
- The scan shift check found no stitching report beside the ECO's final
  database (``no stitching report in .../eco/3_3_place_gp.log``) and so
  compared the traced chain lengths with the netlist's flop count only.
  The commit after 06a25ba gives it the base's placement log by
  ``--stitch-log``; a missing or empty log named there fails the check.

Density rules, trial on the base final database
-----------------------------------------------

``signoff run build/density/pce_density.toml --only drc -j 4 -D
flow=build/flow -D variant=eco --out build/signoff/density_base``, with a
configuration (not committed) that includes signoff/pce.toml and sets
``[decks] extra_rules = false`` and ``density = true``, on the stage-by-stage
base final database (the same file as the clean run's), 1,437 s::

    FAIL  drc          3 of 15 items passed, 1437 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
            fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
            fail rule/M2.j, M3.j, M4.j, M5.j: 1 each (min. global Metal2 to Metal5 density 35%)
            fail rule/M2Fil.h: 18, M3Fil.h: 17, M4Fil.h: 18, M5Fil.h: 14 windows of 800 x 800 um under 25% coverage
            fail rule/TM1.c, TM2.c: 1 each (min. global TopMetal1 and TopMetal2 density 25%)

The block's GDS has no fill, so it does not meet the kit's density rules
on its own; this is open (see the README).

Earlier release runs: base revision
-----------------------------------

``signoff run signoff/pce.toml -j 6 -D flow=build/flow -D variant=eco
--release --out build/signoff/pce_release`` on commit 3439a46 (the base's
final database of the stage inputs of commit 8329887) took 25 minutes
(1,497 s, the IR check last) and ended::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  drc          3 of 3 items passed, 1329 s
    PASS  lvs          11 of 11 items passed, 1336 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pce: 31 passed; not applicable: frozen, levels, faults

Earlier release runs: trimmed revision
--------------------------------------

``make release-trim SIGNOFF_CORES=10`` (``signoff run signoff/pce_trim.toml
--release -j 10 -D flow=build/trim -D base=build/flow -D variant=eco --out
build/signoff/pce_trim_release``) on commit eaf3cbd, on the trimmed final
database of runs/eco-trim.rst, took 18 minutes (LVS last at 1,056 s) and ended::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 374 s
    PASS  drc          3 of 3 items passed, 1044 s
    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          11 of 11 items passed, 1056 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pce_trim: 32 passed; not applicable: levels, faults

Clean rebuild of the base
-------------------------

``make route`` in a clean checkout of commit 2e338fc, with its own empty
build folder, at eight threads, compared with the stage-by-stage build
whose final database was signed off (sha256 of each stage's database):

.. list-table::
   :header-rows: 1

   * - stage output
     - result
   * - 1_2_yosys.v
     - differs only in the source paths of its attributes (the checkouts lie in different folders)
   * - 2_floorplan.odb, 3_place.odb, 4_cts.odb
     - identical
   * - 5_1_grt.odb
     - differs (not examined)
   * - 5_2_route.odb
     - identical

So the stages are repeatable at their pinned thread counts, and the clean
``make signoff`` is expected to reproduce the signed-off databases; the ECO
rounds and the trimmed ECO were not rebuilt in the clean checkout.

