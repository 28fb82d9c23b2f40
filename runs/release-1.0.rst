Release 1.0: release runs and the clean rebuild
===============================================

Release 1.0 is one clean ``make signoff`` of both revisions in which both
give SIGNOFF PASS and every own check passes, then ``signoff run
--release`` on each configuration. This record keeps what has been run
towards it. The clean ``make signoff`` itself has not been run yet.

Base revision, release run
--------------------------

``signoff run signoff/pce.toml -j 6 -D flow=build/flow -D variant=eco
--release --out build/signoff/pce_release`` on commit 3439a46 (the base's
final database of the stage inputs of commit 8329887) took 25 minutes
(1,497 s, the IR check last) and ended::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  drc          3 of 3 items passed, 1329 s
    PASS  lvs          11 of 11 items passed, 1336 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pce: 31 passed; not applicable: frozen, levels, faults

Trimmed revision, release run
-----------------------------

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

Time of a clean make signoff
----------------------------

From the stage times measured: the base through its ECO about 2 h 50 min at
eight threads; the trimmed ECO 2 h 2 min at ten threads (runs/eco-trim.rst);
the trimmed views 10 minutes; the trimmed sign-off and release runs about
25 minutes each, side by side, without the DRC's extra rules (84 minutes
with them, runs/eco-trim.rst). About five and a half hours in all, an
estimate until the run is made.
