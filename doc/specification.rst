Phase-coherence engine
======================

The phase-coherence engine keeps the four ports of the analyzer's receiver
phase-coherent when each port's LO is offset from the source, as in mixer and
harmonic measurements. It mixes eight real IF receivers to baseband,
integrates one complex result per receiver and sweep point, and steers one NCO
phase accumulator per port from that port's reference receiver. There is one
engine per chip, built as one flat block in IHP SG13G2 with a 115 MHz core
clock and eight SRAM macros.

What is seen at the ports and registers is specified in the interface
specification. This document gives the structure behind it, the clocking, the
memories, the floorplan and the budgets, and derives the main sizes.

Structure
---------

The block is flat. The tracking loop runs through every unit in one-cycle and
few-cycle steps, so a partition boundary would cut it into port budgets.
Timing across levels therefore reduces to the block's own timing.

.. list-table::
   :header-rows: 1

   * - unit (module)
     - count
     - job
   * - ``pce_lane_scheduler``
     - 1
     - input register, beat classes, alignment, stream position, issue of the
       LO four beats ahead
   * - ``pce_nco``
     - LANES
     - port phase select, table SRAM read, interpolation, quadrant fold, LO
       FIFO
   * - ``pce_mixer``
     - LANES
     - two 14 x 16 Booth multipliers, I and Q, which also apply the sign of
       the LO quadrant
   * - ``pce_integrator``
     - 8
     - 48-bit I and Q sums over a point, clip flags
   * - ``pce_tracker``
     - 4
     - image sum, normalization, loop filter, drift product, phase
       accumulator, state memory
   * - phase detector pair (in ``pce``)
     - 2
     - two 19 x 19 Booth multipliers shared by ports 0 and 2, and by ports 1
       and 3, whose reference samples never arrive in the same beat
   * - ``pce_point_control``
     - 1
     - point queue, arming, frequency words, ``seq_`` handshake, state clear
       and write-back
   * - ``pce_result``
     - 1
     - two record buffers, rounding, ``east_`` link
   * - ``pce_csr``
     - 1
     - register-port front end on ``clk_csr``, handshake crossing, register
       file on ``clk_core``
   * - wrappers
     -
     - ``pce_sram_256x32``, ``pce_sram_512x64``, ``pce_clock_gate``,
       ``pce_sync``, ``pce_sync_clear``, ``pce_reset_sync``,
       ``pce_booth_multiplier``

The multipliers use radix-4 Booth recoding of the multiplier operand as in
*Projeto de um multiplicador em ponto flutuante* (Nishida, 2013), section 5.5
and its encoder table. Their product is exact. The truncation of section 5.7.2
is not used, because a rounding bias in any product that feeds the tracker
integrates into phase drift. Every such product is rounded to nearest, ties to
even, outside the multiplier.

Throughput
----------

Each lane takes one 14-bit sample per cycle. At ``LANES = 4`` the engine takes
four samples per cycle, 460 MS/s in all or 57.5 MS/s per receiver, and a frame
of eight receivers takes two cycles. ``LANES = 2`` halves that. The built
size is four lanes (see Size).

Pipeline and latency
--------------------

Edge E samples a beat into the input register. The LO for that beat was
issued four beats earlier, so the table read lies inside the loop but outside
the path from the pins to the accumulator.

.. list-table::
   :header-rows: 1

   * - edge
     - reference sample of port p
     - drift to the other ports
   * - E
     - input register
     -
   * - E + 1, E + 2
     - mixer product, exact, 30 bits
     -
   * - E + 3
     - rounding to 18 bits, two-frame sum z
     -
   * - E + 4, E + 5
     - phase detector products and difference
     -
   * - E + 6
     - normalized error e_n
     -
   * - E + 7
     - lock count, the two gain shifts with their rounding
     -
   * - E + 8
     - v, and phi_p += g
     - source port's v is d
   * - E + 9, E + 10
     -
     - h_p x d, two stages
   * - E + 11
     -
     - t_p rounded, used by the next frame advance

The own port's correction reaches its accumulator at edge E + 8, the eighth
edge after the sample, against the specification's 12. The drift term is
ready at E + 11 and enters at the next frame advance. The frame advance
phi += f + v + t + g is the one-cycle recurrence, with f + v kept as one
register per point. An assertion in the RTL holds the 12-cycle deadline, and
the reference model is cycle-exact on these edges.

The NCO issues the LO of a beat at the edge after the beat four beats earlier
was sampled. The table SRAM is read one edge ahead of the issue, from the
phase accumulator plus the terms that the issue edge adds, so that the word is
at the macro pins at the issue edge. The slope products S x (u - 128) and
C x (u - 128) take a 16 x 8 Booth multiplier each and are then scaled by 201
with shifts and adds. The interpolated LO enters a four-entry FIFO three edges
after the issue. At full rate the beat arrives at that edge, and with gaps
the LO waits in the FIFO.

The loop delay from a frame's phase to its correction is about six frames at
full rate, which bounds the loop gains. ``model/gain_study.py`` shows which
gains stay stable over 40 dB of signal level.

The result latency counts from edge T, which samples a point's last sample.
Receiver 7's sum is complete at T + 3 and the sums are copied into a record
buffer at T + 4. A three-stage formatter (receiver select, shift and round,
saturate) then fills a four-beat FIFO ahead of the link, so that the first
receiver beat is ready at T + 7. The header waits for the lock flags of the last frame, whose
update lands at T + 7, so it is offered from T + 7 with the flags taken one
stage early, and the eight receiver beats follow. The last beat transfers at
T + 16 with the link ready, against the specification's 17. The schedule
counts from T alone, so the latency is the same for every point and every
valid pattern.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - use
     - access
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (416.64 x 118.78 um)
     - 4, one per lane
     - NCO quarter-wave table
     - read every issue while enabled; written through the register port only
       while disabled
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.48 x 191.34 um)
     - 4, one per port
     - tracker state by frequency index
     - read at a point's accept edge, written at its write-back, cleared after
       a core reset

At the slow corner the 256x32 reads in 5.1 to 5.4 ns and the 512x64 in 6.4 to
6.6 ns, against the 8.695 ns period. Each read data bus goes straight into
registers at the macro's pins. Input hold at the slow corner is large (about
1.0 ns on the data inputs), so the SRAM clock pins are taken from the tree
about 1.0 ns ahead of the register leaves. ``A_DLY`` is tied to 1 and the BIST
inputs are tied inactive.

Clocks, resets and crossings
----------------------------

``clk_core`` (115 MHz) clocks everything but the register-port front end,
which runs on ``clk_csr`` (50 MHz, asynchronous). A request crosses as a
four-phase level handshake with a two-stage synchronizer in each direction.
Address, write data and read data are held while the request or acknowledge
level is high, so they cross as qualified data. The timing constraints bound
the crossings with ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold`` rather than clock groups.

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. In test mode the synchronizers pass the reset
pins straight through, so that resets are controllable.

Scan is full. Every flip-flop becomes ``sg13g2_sdfrbpq_1``, in eight balanced
chains on ``clk_core`` and one on ``clk_csr``, stitched by placement. No chain
ends on a synchronizer's first stage. Clock gates are ``sg13g2_slgcp_1`` behind
``pce_clock_gate``, with the test enable on ``scan_enable``: one for each lane,
each integrator bank, each tracker port, each phase detector pair, the result
buffer and the register file, fourteen in all at ``LANES = 4``.

Size
----

The plan estimated about 37,800 cells at four lanes. The rule for ``LANES``
is the value among 4, 5 and 6 whose trial synthesis lies nearest 32,000
cells, since fewer lanes miss four samples per cycle. When four lanes already
exceed 32,000, ``LANES`` stays 4 and the planned size is corrected to the
measured count. The RTL builds ``LANES`` of 2 and 4, the values that divide a
frame into whole beats. The trial count by unit is in runs/.

The RTL is frozen at its state in commit 814ba1d. Its synthesized netlist has
89,429 logic cells and 9,745 flip-flops, and a standard-cell area S of
1,397,687 um2 without the synthesis buffers; the outline below follows from S.
A later RTL change needs a reason from a report, a review finding or a failing
test, and moves the outline only if the plan's definition is applied again.

Floorplan
---------

Data enter at the west and leave at the east, the sequencer is north and the
register port south. Two state SRAMs sit side by side along the south core
edge (MX, pins up) and two along the north core edge (R0, pins down), so that
all four face the logic between them. The four table SRAMs form a 2 x 2
cluster near the west edge of the middle band, rows back to back with pins
facing out (lower row R0, upper row MX), one row (3.78 um) apart and with ten
sites (4.80 um) between the columns: abutted, the kit's SRAMs break Metal1 and
Metal2 spacing along their shared edges. A placement blockage covers the
cluster, gaps included. Lanes 0 and 1 lie below the cluster
and lanes 2 and 3 above it, each next to its table's pins, with their west
pins beside them. The tracker and the phase accumulators sit east of the
cluster, the integrators east of the tracker, and the result buffer at the
east edge with the ``east_`` pins. The register file sits above the south gap.

Starting utilization is the standard-cell area S of the synthesized netlist
(before scan replacement, without fill or taps) over the core area less the
macro area. The eight macros cover 798,364 um2, so at 47% the core area is
798,364 + S / 0.47 um2, at 1.6:1. The gap between each state SRAM pair is the
core width less 1,568.96 um, and takes the ``csr_``, ``scan_``, clock and
reset pins at the south and the ``seq_`` pins at the north.

The outline is fixed at RTL freeze from the frozen netlist's S of 1,397,687
um2: a core of 798,364 + S / 0.47 = 3,772,166 um2 at 1.6:1 gives 2,456.64 x
1,534.68 um on the rows' and tracks' grid (3,770,156 um2, 47.03% by the
definition above), and a die of 2,476.80 x 1,557.36 um (3,857,269 um2) with
the 10.08 um and 11.34 um margins that hold the core ring. The trimmed
revision takes 124.74 um, 8% of the base die height on the row grid, off the
north: its die is 2,476.80 x 1,432.62 um.

West and east pins stay between the top of the south state SRAMs and 0.69 of
the base height, which keeps them out of the northern quarter of both
outlines. The table cluster and the lane channels are placed for the trimmed
middle band from the start, because the trim takes its whole strip out of
that band.

The SRAM obstructions cover Metal1 to Metal4, so only Metal5 crosses them and
vertical traffic uses the gaps and the middle band. The power grid has Metal1
rails, Metal5 horizontal stripes that also cross every SRAM to reach its
Metal4 supply pins, TopMetal1 vertical stripes every 37.8 um for each net,
and a core ring on Metal5 and TopMetal1 that every rail reaches. The TopMetal1
stripes and ring are the block's supply pins. Since the rails and the Metal5
stripes run the same way, the rails are fed only where a TopMetal1 stripe or
the ring crosses them, and the stripe pitch sets the drop. TopMetal2 belongs
to the chip. Signals stay on Metal1 to Metal5.

The floorplan, pin placement and power grid are scripts that find macros and
pins by query and take the outline as input. The trimmed revision runs them
with the die 8% shorter from the north: the north state SRAMs and the north
pins move down by the strip and keep their order and x coordinates, and the
west, east and south pins and the other macros keep their coordinates.

Timing budget
-------------

At 8.695 ns with 0.26 ns of setup uncertainty and 5% derating, a stage has
about 7.2 ns for logic and wire at the slow corner after clock-to-output,
setup and the scan multiplexer. A 32-bit add, a Booth multiplier stage or a
port select fits with margin. The SRAM reads leave about 2.5 ns (tables) and
1.2 ns (state) for wire and setup, so the capture registers sit at the pins.
Port budgets count from the mean clock arrival at the registers.

The block is signed off as one level, with no partitions and no timing
views, so its own timing is the flat timing of the whole netlist and no
budget is kept between levels.
