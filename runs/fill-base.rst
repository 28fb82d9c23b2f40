Fill of the base revision
=========================

The block's own fill (flow/fill.mk, flow/fill.tcl, flow/fill.json,
scripts/fill_active.py), its density and what it costs the timing. All
figures come from the build of this session at eight threads, started with
``make eco`` on commit 7aec0e8 (the base's stage inputs are unchanged since
then) in an empty build folder.

Trial database
--------------

The ECO rounds of the base were still running when the fill was tried, so
the trial uses the finish-stage database (``results/.../base/6_final.odb``,
before the ECO rounds) and fills it into a variant of its own: ``make
fill-variant PCE_FILL_FROM=base PCE_FILL_TO=filltrial PCE_FILL_CORES=5``. The
ECO adds or resizes a few hundred cells and reroutes their nets, so the
densities and the fill's share of them change little; its timing is the
finish stage's, so only the differences that the fill makes are read from it.

Stage times on this machine (eight threads, ``make eco``): synthesis 7 min,
floorplan 4 min, placement 28 min, clock tree 33 min, global and detailed
routing with two antenna rounds 112 min, finish with report and GDS 18 min
(3 h 22 min in all), then the first ECO round 73 min (06:30 to 07:43 UTC);
the second and third rounds were still running when this record was
written. The fill stage itself, at five threads:
``density_fill`` 48 s to 2 min, the flow's final report 872 s, the GDS and
the Activ and GatPoly fill about 4 min.

Densities without fill
----------------------

``scripts/density_figures.py`` on the finish-stage GDS (drawn shapes; the
first version of the script, which merged flat, took 18 min):

=========  ========
layer      global
=========  ========
Activ      34.23%
GatPoly    18.18%
Metal1     30.81%
Metal2     15.75%
Metal3     19.82%
Metal4     15.64%
Metal5     21.00%
TopMetal1  21.02%
TopMetal2   0.00%
=========  ========

The kit's global minimum is 35% for Activ and Metal1 to Metal5, 15% for
GatPoly and 25% for TopMetal1 (SG13G2 Layout Rules, sections 5.6, 5.9, 5.16,
5.17 and 5.22).

Metal fill: attempts
--------------------

Each attempt is one ``density_fill`` on the trial database; the table gives
the fill's share of the die. Sums with the drawn share above are estimates of
the global density (the kit's deck is the check).

.. list-table::
   :header-rows: 1

   * - attempt (space to other shapes / between fill, shapes in um)
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - TopMetal1
   * - 1. the platform's rules: 1.0 / 1.2, 2 x 5 then 1 x 3; SRAMs kept
       out only by their abstracts' obstructions
     - 4.26%
     - 3.37%
     - 3.07%
     - 11.75%
     - 14.04%
     - 19.88%
   * - 2. the kit's own filler's spacing: 0.42 / 1.5 (Metal1, Metal2) and
       2.0 (Metal3 to Metal5), 3.5 or 4.0 squares then 1 x 1; SRAM outlines
       kept out
     - 2.22%
     - 4.63%
     - 2.40%
     - 9.17%
     - 12.52%
     -
   * - 3. the rules' minimum spaces: 0.42 / 0.42 on Metal2 to Metal5,
       0.6 / 0.6 on Metal1; 5 x 5, 2 x 5, 1 x 5, 1 x 1 (flow/fill.json of
       commit 3f07595)
     - 9.80%
     - 13.98%
     - 13.45%
     - 29.98%
     - 35.08%
     - 19.88%
   * - 4. as 3, but 1.0 um from other shapes on Metal2 to Metal5
     - 9.80%
     - 6.25%
     - 5.10%
     - 21.16%
     - 24.20%
     - 19.88%

With the densest legal fill (attempt 3), Metal2 reaches about 29.7% and
Metal3 about 33.3% of the die against the 35% minimum: the routing on those
layers leaves few gaps as wide as the smallest fill shape and its spaces
(1.0 + 2 x 0.42 um) outside the SRAMs, and Metal1 to Metal4 are not filled
over the SRAMs. Metal1, Metal4, Metal5 and TopMetal1 reach their minimum.

Activ and GatPoly fill
----------------------

``scripts/fill_active.py`` on the finish-stage GDS, 18 s:

- one tile size on one grid from the die's corner: 2,256 tiles, 26,079 um2
  of Activ (0.68% of the die), which leaves Activ at about 34.9%;
- two tile sizes, each free rectangle with its own grid: 4,341 large and
  1,023 small tiles, 52,801 um2 of Activ (1.37%) and 24,255 um2 of GatPoly,
  which brings Activ to about 35.6%. The free area outside the cells'
  outlines grown by 1.3 um is 114,287 um2: the margin between the core ring
  and the die's edge, the SRAM halos and the ends of the rows.

A space and width check of the result (KLayout, run here by hand): no
Activ:filler space under 0.42 um or width under 1.0 um, no GatPoly:filler
space under 0.8 um or width under 0.7 um.

Extraction of the fill
----------------------

Sign-off's extraction of the filled trial database (``signoff run
signoff/pce.toml --only parasitics -j 2 -D flow=build/flow -D
variant=filltrial --out build/signoff/study_fill``, 614 s) against its
extraction of the same database without fill (the parasitics run of the first
ECO round, ``build/flow/eco1-parasitics``), compared net by net with
``scripts/spef_compare.py``:

======================  ============  ============  ==================
corner                  without       with fill     nets that changed
======================  ============  ============  ==================
slow_1p08V_125C         1,060.916 pF  1,060.916 pF  0 of 111,361
fast_1p32V_m40C         833.577 pF    833.577 pF    0 of 111,361
======================  ============  ============  ==================

The flow's own extraction (the final report's ``extract_parasitics``) also
gives the same SPEF with and without fill (947.246 pF, 0 nets changed). Both
leave the database's fill shapes out, so sign-off's setup and hold on a
filled database are those of the database without fill. This stands in
signoff/pending as a 'tool:' row for both configurations, and ``make
fill-timing`` stands in for it.

Timing cost of the fill (estimate)
----------------------------------

``make fill-estimate`` (flow/fill_estimate.tcl) extracts the filled
database with the flow's own RC model twice, once with the fill taken out
and once with each fill shape drawn as a wire of VSS, so that the extraction
sees it; grounded fill is the pessimistic case, since floating fill couples a
wire to its neighbours in series. It times the slow corner's libraries for
setup and the fast corner's for hold. The figures rest on one typical RC
model and grounded fill, so they are estimates. On the trial database
(finish stage, before the ECO rounds; build/flow/fill-estimate-trial):

.. list-table::
   :header-rows: 1

   * - case
     - total capacitance
     - worst setup (slow)
     - setup TNS
     - worst hold (fast)
   * - fill taken out
     - 947.246 pF
     - -0.748 ns
     - -1.266 ns
     - +0.010 ns
   * - attempt 3 fill (rules' minimum spaces) as ground
     - 1,053.808 pF (+11.25%)
     - -1.112 ns (-0.364)
     - -7.463 ns
     - +0.018 ns
   * - attempt 4 fill (1.0 um from other shapes) as ground, setup only
     -
     - -0.909 ns (-0.161)
     - -3.208 ns
     -

The worst setup endpoint is the same in every case, the enable of lane 2's
clock gate (the ECO rounds later mend it); the SRAM address paths lose most,
``gen_port[2].u_tracker.u_state.u_macro/A_ADDR[7]`` going from above -0.123
to -0.714 ns with attempt 3 and -0.334 ns with attempt 4. Nets that gained
most with attempt 3 as ground: ``_002476_`` 325.9 to 412.0 fF, ``net38492``
422.1 to 484.5 fF, ``net44889`` 174.0 to 234.5 fF, ``net38512`` 224.3 to
280.1 fF, ``delaynet_13_clk_core`` 456.0 to 510.6 fF. Hold gains a little
from the fill.

Against sign-off's setup slack of the unfilled ECO database in
runs/signoff.csv (+0.118 ns), attempt 3 gives an estimate of -0.246 ns and
attempt 4 of -0.043 ns: with grounded fill neither holds setup, and the
base needs an ECO round against the fill's parasitics.

Density run
-----------

``signoff run signoff/pce_density.toml --only drc -j 4 -D flow=build/flow
-D variant=filltrial --out build/signoff/density_trial`` on the trial's
filled GDS (attempt 3 and the two Activ tile sizes, flow/fill.json and
scripts/fill_active.py of commit 3f07595), 2,607 s::

    FAIL  drc          3 of 6 items passed, 2607 s
            fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
            fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.'
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

The deck reports Metal2 at 29.729% (1,146,736 um2) and Metal3 at 33.274%
(1,283,466 um2) of the die, and TopMetal2 at zero. The main rule set, run in
the same group, found no marker in its front-end, well and back-end parts,
the fill included. ``scripts/density_check.py`` on the report:

=========  =========  =======  ==========================================
rule       layer      result   bound
=========  =========  =======  ==========================================
AFil.g     Activ      pass     global minimum 35%
AFil.g1    Activ      pass     global maximum 55%
AFil.g2    Activ      pass     minimum 25% in any 800 x 800 um window
AFil.g3    Activ      pass     maximum 65% in any 800 x 800 um window
GFil.g     GatPoly    pass     global minimum 15%
M1.j       Metal1     pass     global minimum 35%
M1.k       Metal1     pass     global maximum 60%
M2.j       Metal2     FAIL     global minimum 35%
M2.k       Metal2     pass     global maximum 60%
M3.j       Metal3     FAIL     global minimum 35%
M3.k       Metal3     pass     global maximum 60%
M4.j       Metal4     pass     global minimum 35%
M4.k       Metal4     pass     global maximum 60%
M5.j       Metal5     pass     global minimum 35%
M5.k       Metal5     pass     global maximum 60%
M1Fil.h    Metal1     pass     minimum 25% in any 800 x 800 um window
M1Fil.k    Metal1     pass     maximum 75% in any 800 x 800 um window
M2Fil.h    Metal2     pass     minimum 25% in any 800 x 800 um window
M2Fil.k    Metal2     pass     maximum 75% in any 800 x 800 um window
M3Fil.h    Metal3     pass     minimum 25% in any 800 x 800 um window
M3Fil.k    Metal3     pass     maximum 75% in any 800 x 800 um window
M4Fil.h    Metal4     pass     minimum 25% in any 800 x 800 um window
M4Fil.k    Metal4     pass     maximum 75% in any 800 x 800 um window
M5Fil.h    Metal5     pass     minimum 25% in any 800 x 800 um window
M5Fil.k    Metal5     pass     maximum 75% in any 800 x 800 um window
TM1.c      TopMetal1  pass     global minimum 25%
TM1.d      TopMetal1  pass     global maximum 70%
TM2.c      TopMetal2  fail     global minimum 25% (the chip's)
TM2.d      TopMetal2  pass     global maximum 70% (the chip's)
=========  =========  =======  ==========================================

Every density rule of the block's layers passes but the global Metal2 and
Metal3 minimums, which three attempts (above) missed; they stand in
signoff/pending with these figures. The per-window rules, which the deck
judges by windows of 800 x 800 um stepped by 400 um, all pass. With attempt
4's fill, which costs less setup, Metal2 and Metal3 would reach only about
22% and 25%; flow/fill.json keeps attempt 3.

The ECO database with fill
--------------------------

The ECO rounds ended at 09:13 UTC (second round 07:43 to about 08:40, third
and the report after it). The waiting ``make fill PCE_FILL_CORES=5`` then
filled the ECO's final database with the rules of commit 3f07595 in 23 min:

=========  =========  ==============  ================
layer      shapes     area (um2)      share of the die
=========  =========  ==============  ================
Metal1     67,343     376,839         9.77%
Metal2     211,959    536,560         13.91%
Metal3     161,897    511,300         13.26%
Metal4     204,569    1,158,705       30.04%
Metal5     157,621    1,360,633       35.27%
TopMetal1  15,340     767,000         19.88%
=========  =========  ==============  ================

with no Metal1 to Metal4 fill over the eight SRAMs, and 52,801 um2 of
Activ fill (the same tiles as in the trial, since the ECO moves no cell's
outline into the free area).

``make fill-estimate PCE_FILL_CORES=3`` on it (build/flow/fill-estimate):

.. list-table::
   :header-rows: 1

   * - case
     - total capacitance
     - worst setup (slow)
     - worst hold (fast)
   * - fill taken out
     - 946.104 pF
     - +0.357 ns
     - +0.019 ns
   * - fill as ground
     - 1,052.831 pF (+11.28%)
     - +0.133 ns (-0.224)
     - +0.008 ns (-0.011)

The worst setup endpoint moves from ``gen_port[2].u_tracker.error[10]`` to
``gen_port[1].u_tracker.sum_q[17]``; the nets that gained most are
``eco_drive_net48994`` (341.2 to 415.2 fF) and ``net38492`` (398.0 to
468.0 fF). The flow's single RC model gives more setup slack than sign-off's
slow corner, so the check adds the change to sign-off's slack.
``scripts/fill_timing_check.py`` with sign-off's figures of the unfilled ECO
database from runs/signoff.csv (setup +0.118 ns, hold +0.031 ns; sign-off's
extraction gives the same on the filled one) ends::

    setup: sign-off +0.118 ns, fill as ground in the flow's extraction -0.224 ns, estimate -0.106 ns
    FILL TIMING FAIL: setup estimated at -0.106 ns with the fill in
    hold: sign-off +0.031 ns, fill as ground in the flow's extraction -0.011 ns, estimate +0.020 ns

``make density-base SIGNOFF_CORES=6`` on its GDS (``signoff run
signoff/pce_density.toml --only drc -j 6 -D flow=build/flow -D
variant=fill``, 2,980 s) gave the trial's result: ``OPEN drc 3 of 6 items
passed``, with M2.j (29.696%), M3.j (33.222%) and TM2.c (0%) failing under
their pending rows, every other density rule of the block's layers passing,
and no marker of the main rule set's front-end, well and back-end parts.
``scripts/density_check.py`` failed on M2.j and M3.j as it must; it also
failed on the group's status ``open``, which it did not yet take as a run
that ended, and now does (commit after 39c5d32).

This session's ECO database was rebuilt at the same thread count as the one
signed off in release 1.0 and is taken to be the same; the two files were
not compared, since the earlier one was not kept. The full sign-off of the
filled database, its views and ``make sram-hold`` were not run.

Choice and next steps
---------------------

flow/fill.json keeps attempt 3, the only one under which every density rule
of the block's layers but M2.j and M3.j passes. Its estimated setup cost
on the ECO database (0.224 ns with the fill as ground, a pessimistic bound;
0.364 ns on the trial database) exceeds the base's +0.118 ns, so the base needs an ECO round against the fill's parasitics
before its timing with fill can be signed off: the round would read the
extraction with the fill drawn as ground in place of sign-off's, repair the
SRAM address and other long nets that gained most, take the fill off around
the edited nets and fill again, as a scripted stage. It is not written yet.
