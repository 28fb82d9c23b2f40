Integration notes
=================

The engine is delivered as a hardened block: a routed database with its GDS,
a LEF abstract with pin positions, Liberty timing models for the slow, typical
and fast corners, the final netlist, SPEF and the SDC of each mode. ``make
views`` writes them under ``build/views/``.

Placement at the top
--------------------

The block is a rectangle of about 1.6:1, long side west to east. Its signal
pins lie on Metal2 (north and south edges) and Metal3 (west and east edges).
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
(40.4 mW, typical corner) the static drop with this feed is 0.09% of the
supply on either rail, against a limit of 3% per rail, so the chip may spend
almost all of its own budget above the block. The drop is this small because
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
block. Either may be pulsed alone. The interface specification says what a
reset of one domain does.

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
