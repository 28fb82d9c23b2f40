Integration notes
=================

The engine is delivered as a hardened block: a routed database with its GDS,
a LEF abstract with pin positions, Liberty timing models for the slow, typical
and fast corners, the final netlist, SPEF and the SDC of each mode. ``make
views`` writes them for both revisions under ``build/views/base/`` and
``build/views/trim/`` (see `Hand-off views`_).

Placement at the top
--------------------

The block is a rectangle of about 1.6:1, long side west to east. Its signal
pins lie on Metal2 and Metal4 in turn on the north and south edges, and on
Metal3 on the west and east edges.
The ADC capture block connects on the west edge, the result link on the east
edge, the sweep sequencer on the north edge and the register port, the clocks,
the resets and the scan ports on the south edge. West and east pins stay out
of the northern quarter of the block.

The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its
power grid. TopMetal2 is free for the chip. The supply pins are the TopMetal1
straps ``VDD`` and ``VSS``, which run north to south every 37.8 um for each
net, and the TopMetal1 sides of the core ring.

Power feed
----------

The block's static IR drop is signed off against the chip grid below, which
is the kit's customary TopMetal2 grid. Your chip grid must feed the block at
least as densely.

======================  ==========================================================
Chip grid               Value
======================  ==========================================================
layer and direction     TopMetal2, east to west, across the whole block
stripe width            2.2 um
pitch                   75.6 um for each net, VDD and VSS alternating
VDD stripe centers      14.7 um above the block's south edge, then every 75.6 um
VSS stripe centers      52.5 um above the block's south edge, then every 75.6 um
connection              a TopVia2 array wherever a stripe crosses a TopMetal1 pin
                        of its own net
======================  ==========================================================

Each crossing is a feed point. ``scripts/feed_points.py`` lists them for each
revision (1,386 for VDD and 1,340 for VSS in the base revision, 1,254 and
1,273 in the trimmed one), and sign-off takes the list from
``signoff/pce_feed.toml`` as the supply sources. At the sign-off workload
(40.0 mW, typical corner, an estimate from a typical-corner model and
zero-delay activity) the static drop with this feed is 0.06% of the supply on
VDD and 0.05% on VSS (sign-off of the base revision, commit 8329887),
against a limit of 3% per rail, so the chip may spend almost all of its own
budget above the block. The drop is this small because
the supply current, about 34 mA, spreads over 66 straps of each net, each fed
every 75.6 um.

Clocks and resets
-----------------

Drive ``clk_core`` at 115 MHz and ``clk_csr`` at 50 MHz. The two clocks are
asynchronous, and every path between them inside the block goes through a
synchronizer or is held data qualified by one. Port budgets count from the
mean clock arrival at the block's registers, so the chip's clock tree should
deliver the block clock pins with the latency that the timing model states.

The resets are asserted asynchronously and released synchronously inside the
block. Either may be pulsed alone, for at least two ``clk_core`` cycles with
``clk_core`` running. The interface specification says what a reset of one
domain does.

Two crossings between the reset domains are part of the register port. The
register-port reset reaches the ``clk_core`` side through a two-flop
synchronizer, which clears the request synchronizer, the acknowledge and the
response at one ``clk_core`` edge. The held request data take no reset, since
the request level qualifies them. In the other direction, the acknowledge
register samples ``core_running``, which the core reset clears, one edge after
the response is taken, so a response that a core reset may have mixed is never
acknowledged. The bench's ``reset_phases`` run asserts each reset at every
phase of an access and the two halves of the register-port reset at different
core edges.

Test
----

Hold ``scan_enable`` and ``test_mode`` low in functional operation. For scan
test, raise ``test_mode``, shift at up to 20 MHz on both clock pins with
``scan_enable`` high, and capture with it low. The nine chains run from
``scan_in`` to ``scan_out``: chains 0 to 7 on ``clk_core`` and chain 8 on
``clk_csr``.

Software
--------

After reset, load the 256 NCO table words, set the loop gains, drift
settings, dwell and frequency words, and then set ``CONTROL.ENABLE``. The
loop-gain study (runs/gain-study.rst) found ``KP`` 3 to 6 with ``KI`` 8 to 11
stable from -0.5 to -46 dBFS. The bench runs use ``LOOP_GAINS`` = 0x0904 and
``LOCK_THRESHOLD`` = 0x08000000, because the reset threshold lets the lock
flag flicker below about -30 dBFS. The
ADC must mark receiver 0 with ``west_frame`` at least after every reset and
resynchronize command.

Hand-off views
--------------

``make views`` writes the views of both revisions, and ``make views-base`` or
``make views-trim`` those of one. They are written from the revision's
signed-off database, its filled final database, and from sign-off's
extraction of that database. Each revision's folder under ``build/views/``
contains the files below. The abstract and the three timing models are also
kept in ``views/base/`` and ``views/trim/``, and the first line of each names
the command that wrote it. Sign-off's rebuilt check holds each revision's
copies equal to the ones just built, in that revision's configuration.

=====================  ======================================  ==========================
File                   Content                                 Mode and corner
=====================  ======================================  ==========================
``pce.odb``            routed database
``pce.def``            routed design with its fill
``pce.gds``            layout with the SRAM layouts merged
``pce.lef``            abstract with pins and obstructions
``pce.v``              final netlist without fill cells
``pce_CORNER.spef``    extracted parasitics                    one file a corner
``pce_CORNER.lib``     timing model                            func, one corner a session
``pce_func.sdc``       constraints of functional operation     func, three corners loaded
``pce_shift.sdc``      constraints of scan shift               shift, three corners loaded
=====================  ======================================  ==========================

CORNER is ``slow_1p08V_125C``, ``typ_1p20V_25C`` or ``fast_1p32V_m40C``. At
the fast corner the SRAMs are timed with the kit's ``fast_1p32V_m55C`` view.

Abstract
~~~~~~~~

The abstract gives the outline, every signal pin, and the supply pins ``VDD``
and ``VSS`` as TopMetal1 stripes. Metal1 to TopMetal1 are obstructed over the
whole outline, so you route over the block on TopMetal2 alone and reach the
supply pins through TopVia2. The abstract carries no antenna figures, so the
chip's antenna check does not see the gates behind the block's pins. Before
global routing, place an ``sg13g2_antennanp`` beside each input pin of the
block and beside each gate that an output of the block drives.

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` in an OpenROAD session that
loads only its corner's libraries and SPEF. With several corners loaded, the
fast model would take the slow corner's clock-to-output and hide hold misses
at the chip. The clocks are propagated through the block's own tree. The
models are written in the functional mode with ``scan_enable`` and
``test_mode`` left free, as the flow times them, so the scan ports and test
controls keep their arcs. The port drivers and loads of the block constraints
are left out, because the chip supplies its own. The ``sg13g2_buf_2`` at
``clk_core`` would otherwise add about 0.5 ns to every arc at the slow corner,
and the 20 fF load would shift every output table by about 0.09 ns. The
models hold nominal delays without the 5% on-chip variation, so derate the
block at the chip as you derate its cells.

The models carry the block's clock latency from its clock pins to its
registers. Port budgets count from the mean register arrival, so the chip's
tree should reach the block's clock pins that much earlier than the chip's
own registers. The figures are those of the models in ``views/``, in ns as
the earliest, mean and latest arrival of a rising edge at the registers,
from each revision's final database: the base of commit 8329887 and the
trimmed revision built by ``make trim`` from it (commit 687d810). The
trimmed revision's tree is the base's, moved with its sinks and repaired,
so its latencies are within 0.05 ns of the base's.

=========  ==========  ======================  ======================  ======================
Revision   Clock       slow_1p08V_125C         typ_1p20V_25C           fast_1p32V_m40C
=========  ==========  ======================  ======================  ======================
base       clk_core    1.106, 2.062, 2.457     0.730, 1.342, 1.622     0.525, 0.942, 1.163
base       clk_csr     0.393, 0.408, 0.435     0.256, 0.272, 0.299     0.179, 0.197, 0.223
trimmed    clk_core    1.121, 2.074, 2.500     0.739, 1.352, 1.658     0.531, 0.950, 1.190
trimmed    clk_csr     0.391, 0.408, 0.434     0.254, 0.275, 0.301     0.178, 0.200, 0.227
=========  ==========  ======================  ======================  ======================

``make views`` ends with ``scripts/views_check.py``. It fails unless every
clock latency and clock-to-output falls from the slow to the typical to the
fast model, every model has the abstract's pins, and the abstract has its
supply pins on TopMetal1 alone and no obstruction on TopMetal2. ``make
views-check-probe`` runs it with the slow model in place of the fast one,
which it must fail.

Constraints
~~~~~~~~~~~

Each mode's SDC is what the timer holds after it reads
``constraints/pce_func.sdc`` or ``constraints/pce_shift.sdc`` on the routed
database with the tree built, as ``write_sdc`` gives it. The functional SDC
holds ``scan_enable`` and ``test_mode`` low, and the shift SDC holds them and
both resets high. Port budgets count from the clock pin of one register near
the mean arrival (``-reference_pin``), chosen with the three corners loaded so
that it suits each. Use these files to time the block flat with ``pce.v`` and
the SPEF of each corner. They keep the ``sg13g2_buf_2`` drivers and 20 fF
loads at the ports that sign-off assumes.

Netlist, parasitics and layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pce.v`` is the final netlist with its tie cells and antenna diodes and
without fill cells. It has no supply ports. Each SPEF is sign-off's
extraction of the final database at its corner, with the netlist's net
names. ``pce.odb`` and ``pce.def`` hold the routed design with its fill cells and
its metal fill, and ``pce.gds`` is the final layout with the Activ and
GatPoly fill as well (`Fill and density`_).

``make views`` runs its own extraction of each revision under
``build/views/extraction/`` unless you name a folder of SPEF files
(``PCE_BASE_SPEF``, ``PCE_TRIM_SPEF``), such as the ``parasitics`` folder of a
sign-off run. ``PCE_BASE_FINAL`` and ``PCE_TRIM_FINAL`` name the final
databases, and the GDS is taken from beside each. A model session stops on
a loaded net without parasitics, which is the sign of a SPEF from another
database, and ``make views-spef-probe`` shows it doing so. ``make views-update``
copies the abstracts and models into ``views/``, and sign-off's rebuilt check
holds the copies equal to the ones just built.

Fill and density
~~~~~~~~~~~~~~~~

The block carries its own fill on every layer that it draws, and each
revision is signed off with that fill in place (``make fill``, ``make
fill-trim``, flow/fill.mk):

- Metal1 to Metal5 and TopMetal1: fill shapes in the database (OpenROAD's
  ``density_fill`` with the project's rules in flow/fill.json), so that the
  DEF, the GDS, sign-off's routing trace and the router's checker hold them.
  They keep 1.0 um from every other shape of their layer on Metal1 to Metal5
  and 3.0 um on TopMetal1, and stay out of the SRAMs' obstructions (Metal1 to
  Metal4); Metal5 and TopMetal1 over the SRAMs are filled.
- Activ and GatPoly: fill shapes in the GDS alone, in the top cell
  (scripts/fill_active.py), outside every cell's and SRAM's outline grown by
  1.3 um: 3.4 um Activ squares on a 5.0 um pitch, each crossed by a 1.4 um
  GatPoly bar.
- TopMetal2: none. TopMetal2 over the block is the chip's: its grid, its
  signals and its fill.

The chip must add no fill on Activ, GatPoly, Metal1 to Metal5 or TopMetal1
inside the block's outline: the block's timing was signed off with its own
fill, and more fill there would change the parasitics under it. The kit's
density rules on TopMetal2 (TM2.c and TM2.d) can only be met at the chip; the
block's TopMetal2 area is zero.

Global densities with the fill, on the trial fill of the base revision's
finish-stage database (``scripts/density_figures.py``, runs/fill-base.rst);
the signed-off databases are the ECO's, with fill by the same rules:

=========  ==============  ===========  ==========================
layer      without fill    with fill    kit's global bounds
=========  ==============  ===========  ==========================
Activ      34.23%          35.60%       35% to 55%
GatPoly    18.18%          18.81%       at least 15%
Metal1     30.81%          40.61%       35% to 60%
Metal2     15.75%          29.73%       35% to 60% (missed)
Metal3     19.82%          33.27%       35% to 60% (missed)
Metal4     15.64%          45.62%       35% to 60%
Metal5     21.00%          56.09%       35% to 60%
TopMetal1  21.02%          40.90%       25% to 70%
TopMetal2  0%              0%           the chip's
=========  ==============  ===========  ==========================

Every 800 x 800 um window of the block's layers passes the kit's window
bounds. Metal2 and Metal3 stay below the global 35% even with the densest
fill that the rules allow; the chip's own layers around the block count
towards the global figures at the chip.

What the fill costs the timing is not yet signed off: sign-off's extraction
leaves the fill out, and with the fill drawn as ground in the flow's
extraction (a pessimistic estimate) the trial lost 0.364 ns of setup and
gained 0.008 ns of hold (runs/fill-base.rst).

Revisions
~~~~~~~~~

The trimmed revision is 124.74 um shorter from the north, 2476.80 x 1432.62
um against 2476.80 x 1557.36 um. Its 15 sequencer pins (``seq_``) are 124.74
um lower on the same layer and x coordinate, and the other 236 signal pins
keep their positions, which ``make compare-pins`` shows. Its logic,
registers and scan chains are the base revision's (sign-off's frozen and
equiv checks). Buffers, sizes, hold cells, the power grid and the routing
differ. Differences that the chip sees, from the sign-off runs of each
revision (runs/route-base.rst, runs/eco-trim.rst):

=====================================  ======================  ======================
Figure                                 base                    trimmed
=====================================  ======================  ======================
die                                    2476.80 x 1557.36 um    2476.80 x 1432.62 um
north state SRAMs (lower edge)         y 1,354.68 um           y 1,229.94 um
sequencer pins (``seq_``), y           1,556.56 to 1,557.36    1,431.82 to 1,432.62
feed points VDD, VSS                   1,386, 1,340            1,254, 1,273
static IR drop VDD, VSS                0.06%, 0.05%            0.05%, 0.05%
power (sign-off workload, estimate)    40.0 mW                 40.0 mW
clk_core mean latency, slow, models    2.062 ns                2.074 ns
port skew at the port registers        0.195 ns                0.215 ns
=====================================  ======================  ======================

Use each revision's own abstract, models, SDC and SPEF: the pins of the
north edge and the clock latencies differ.
