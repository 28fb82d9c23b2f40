Core reset at a table write, and the functional ECO of both revisions
=====================================================================

The table SRAMs keep their words through a core reset, but at each
``clk_core`` edge they took strobe, address and data from registers that the
core reset clears asynchronously (``table_strobe``, ``access_write``,
``access_address`` and ``access_write_data`` in ``pce_register_file``). A
reset that reached those registers at different moments around the edge at
which the SRAMs took a ``TABLE`` write wrote with a partly cleared address
and data, so a ``TABLE[25]`` write could also write ``TABLE[24]``. Commit
5322f6a takes the reset off ``access_write``, ``access_address`` and
``access_write_data``, which the strobes qualify, so a write that a core
reset cuts reaches only its own word, and the request runs again after the
reset. The same commit moves ``pce_sync_clear`` into a file of its own,
with no change of logic.

Bench
-----

The ``reset_phases`` run gained a sweep of core resets with skew at the
edge where the table SRAMs take a ``TABLE[25]`` write. It first writes
``TABLE[255]`` with all ones, pulses ``rst_core_n`` alone and notes which
access bits went to zero, and then forces only those of each variant's bits
to zero 0.5 ns before the edge, lowering ``rst_core_n`` 0.5 ns after it.
After each trial it reads back ``TABLE[25]`` and every word that a partly
cleared address reaches (``TABLE[24]``, 17, 16, 9, 8, 1 and 0). Each
variant ran 78 trials, built once against each RTL on this machine
(``RTL_FILES=... scripts/run_bench.sh reset_phases``).

================  ===================================================  ===================
variant (early)   RTL of commit 4bee04a                                RTL of 5322f6a
================  ===================================================  ===================
address bit 0     FAIL, 3 of 3 trials in the window: ``TABLE[24]       PASS, nothing forced
                  changed to 0x7a0011f2, expected it to keep           (the reset keeps the
                  0x132b7e8d``                                         bits), 3 in the window
address bits 3,   FAIL, 2 of 2 in the window (``TABLE[1] changed to    PASS, 3 in the window
4                 0x7a0011f6``)
address bits 0,   FAIL, 3 of 3 in the window (``TABLE[16] changed to   PASS, 3 in the window
3, data 25, 29    0x580011f4``)
whole run         ``BENCH FAIL reset_phases: 8 errors``, 433,432       PASS, 433,184 checks
                  checks
================  ===================================================  ===================

The probe printed ``a core reset clears access_write 1, access_address
0x1ff of 0x1ff and access_write_data 0xffffffff of 0xffffffff`` on the old
RTL, and nothing cleared on the new one. All fourteen bench runs pass on
commit 5322f6a.

Functional ECO
--------------

Both revisions were laid out from the RTL of commit 6de12df
(runs/rebuild-repaired.rst), which differs from commit 5322f6a only in
these resets, so the change was made on the routed databases rather than by
a new run. ``make function-synth`` synthesizes the present RTL in a folder
of its own (4 min): 89,629 cells against 89,514, and 134 flops with
``RESET_B`` on a tie-high net against 88. That netlist is sign-off's
``files.synth`` for both revisions from now on. ``flow/function_eco.tcl``
(``make function``, ``make function-trim``) then gives each flop that the
netlist ties out of reset and the database still resets a ``sg13g2_tiehi``
of its own beside it, removes the reset buffers left without a load,
legalizes the tie cells with every other cell locked, and routes the
changed nets again. The fill stage follows as before.

========================  ===================================  ===================================
                          base (``eco`` database)              trimmed (``eco4`` database)
========================  ===================================  ===================================
flops out of reset        46                                   46
tie cells added           46                                   46
reset buffers removed     4 (place43497, 43498, 43499, 43504)  the same 4
nets routed again         58                                   58
router                    0 violations after 4 passes          0 violations after 4 passes
antenna                   net46328 at place46327/A, ratio      none
                          246.6 against 200, three repair
                          rounds left it
time                      44 min at 8 threads                  17 min at 10 threads
========================  ===================================  ===================================

The antenna violation is the one that the third ECO round left on this
layout (runs/rebuild-repaired.rst), and the fill stage's antenna ECO
mended it in one round again (place46327 from ``sg13g2_buf_2`` to
``sg13g2_buf_8``). A fix of the script's empty case (commit 673c08a)
changed its digest, so both stages ran again at the same thread counts and
wrote databases equal byte for byte to the first ones. The same script on
the base's functional ECO database found no flop to change and wrote that
database unchanged.

The signed-off databases come from ``make eco`` and ``make trim`` at the
stage inputs of commit 4bee04a, then ``make function -o build/flow/eco.done``,
``make function-trim -o build/trim/eco4.done``, ``make fill`` and ``make
fill-trim`` at the present commit. A ``make signoff`` from an empty build
folder lays out the present RTL from synthesis, and its functional ECO
changes nothing. That run has not been made.

Sign-off
--------

``signoff run signoff/pce.toml -D variant=fill -j 5 --record`` (1,790 s,
beside the trimmed revision's functional ECO)::

   PASS  equiv        6 of 6 items passed, 672 s
   PASS  rtl          6 of 6 items passed, 1462 s
   SIGNOFF PASS pce: 30 passed; not applicable: frozen, levels, faults, record

``signoff run signoff/pce_trim.toml -D variant=fill -j 9 --record`` (1,198
s, DRC last, beside the base's sign-off)::

   PASS  frozen       4 of 4 items passed, 433 s
   PASS  equiv        6 of 6 items passed, 328 s
   SIGNOFF PASS pce_trim: 31 passed; not applicable: levels, faults, record

Against the base's functional ECO database, ``frozen`` counts 185 cells
added, 0 removed and 56 resized, with the logic proved equal.

The release bars on the same databases, on commit 1d27978: ``signoff run
signoff/pce.toml -D variant=fill -j 7 --release`` (1,376 s) gave ``SIGNOFF
PASS pce: 31 passed``, and ``signoff run signoff/pce_trim.toml -D
variant=fill -j 9 --release`` gave ``SIGNOFF PASS pce_trim: 32 passed``
(1,172 s). Its first attempt, beside the base's release run, was stopped by
the machine running out of memory (47 GB) during its routing check, and was
run again alone.

=============================  =====================  =====================  =====================  =====================
figure                         base, 4bee04a layout   base, this layout      trimmed, 4bee04a       trimmed, this layout
=============================  =====================  =====================  =====================  =====================
setup, slow corner             +0.133 ns              +0.132 ns              +0.119 ns              +0.119 ns
hold, every corner and mode    +0.024 ns              +0.023 ns              +0.029 ns              +0.031 ns
SRAM input hold, slow / fast   +0.324 / +0.024 ns     +0.322 / +0.023 ns     not run                +0.347 / +0.031 ns
port skew, clock slew          0.129 ns, 147 ps       0.129 ns, 147 ps       0.105 ns, 129 ps       0.105 ns, 129 ps
timed endpoints                50,355                 50,309                 50,355                 50,309
cells placed, utilization      113,176, 69.8%         113,221, 69.8%         not noted              113,380, 76.1%
power (typical, an estimate)   40.3 mW                40.3 mW                40.4 mW                40.4 mW
static IR drop                 0.06%                  0.06%                  0.06%                  0.06%
DRC markers, LVS               0, clean               0, clean               0, clean               0, clean
=============================  =====================  =====================  =====================  =====================

The 46 reset pins that left the reset tree are no longer timed endpoints.
The SRAM input hold comes from ``make sram-hold`` on sign-off's extraction
of each filled database (the views' extraction run).

Fill timing estimate
--------------------

``make fill-timing`` on each filled database (the fill drawn as ground in the
flow's extraction, an estimate, pessimistic)::

   base     setup: sign-off +0.132 ns, fill as ground in the flow's extraction -0.318 ns, estimate -0.186 ns
   base     hold: sign-off +0.023 ns, fill as ground in the flow's extraction -0.046 ns, estimate -0.023 ns
   trimmed  setup: sign-off +0.119 ns, fill as ground in the flow's extraction -0.324 ns, estimate -0.205 ns
   trimmed  hold: sign-off +0.031 ns, fill as ground in the flow's extraction -0.016 ns, estimate +0.015 ns

The fill adds 11.35% to the base's total capacitance at the typical corner
in that extraction (946.680 to 1,054.168 pF). Setup fails in both estimates
and hold in the base's, as on the layout of 4bee04a (-0.185 and -0.021 ns,
runs/rebuild-repaired.rst). The ECO round against the fill's parasitics is
not written.

The own checks on both filled databases (``make checks-base``, ``make
checks-trim``) pass: SCAN PASS (9 chains, 9,746 flops) on each, the
four-state reset check, the floorplan and scan plan, the pin comparison (61
west, 108 south, 67 east unchanged, 15 north lowered by 124.74 um) and the
three probes on routed databases.

.. image:: function-base.png

The picture is the base's filled final database with the cells' placement
density (red dense, blue sparse), made by ``make route-images``.

Not run
-------

- The kit's extra DRC rules on these layouts (release 1.0's layout passed
  them).
- A ``make signoff`` from an empty build folder at this commit.
- The density runs (``make density-base``, ``make density-trim``) on these
  layouts.
