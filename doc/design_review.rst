Design review
=============

The plan was reviewed against the requirements before design work, and again
later by reading alone. Each finding below was shown with a concrete case, and
the plan or the interface specification now carries its fix. The last column
names the bench run (``+test=NAME``), model study or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A point started from idle, or queued late, began before its frequency
       word, state and LO existed, so about six frames of a 16-frame dwell
       were mixed at the old frequency.
     - high
     - A queued point is armed only at a frame issue at least 12 cycles after
       its accept edge and starts at the next frame issue.
     - ``idle_start`` (start from idle, start in the cycle after a point ends)
   * - R2
     - The loop gain grew with the square of the reference level, and floor
       shifts turned a zero-mean error into a drift of v.
     - high
     - The error is normalized by the leading one of abs(w)^2, and both gain
       shifts round to nearest, ties to even.
     - ``model/gain_study.py`` over 40 dB of level; ``gain`` (zero-mean error,
       v read back)
   * - R3
     - A revisited point started with an arbitrary phase error because the
       accumulator phase at a revisit is arbitrary.
     - high
     - w is taken afresh at every point, and the state word stores v, the
       magnitude of w and the lock flag.
     - ``sweep`` (revisits after other points moved the accumulators),
       ``point_queue`` (a revisit right after the point it revisits),
       ``state_write`` (state written while disabled)
   * - R4
     - A partly valid beat changed the lane-to-port map after the NCO had read
       ahead, so about 20 samples were mixed with another port's LO.
     - medium
     - A partial beat is dropped, counted, and drops alignment until the next
       frame mark.
     - ``partial``
   * - R5
     - The real mixer's image reached the phase detector at full size.
     - medium
     - The nominal IF is a quarter of the per-receiver rate, and a two-frame
       sum ahead of the phase detector nulls the image.
     - ``gain`` (nominal IF, results against the model); model unit test of
       the image null
   * - R6
     - The record latency changed with the valid pattern, and the header left
       before the last dump.
     - high
     - Every beat leaves at a fixed offset from the point's last sample, the
       header after the last dump.
     - ``workload`` (latency figure), ``sparse``
   * - R7
     - A register access to state collided with the clear after reset or with
       a pending write-back in the single-port memory.
     - high
     - State accesses are refused while enabled or while ``STATE_BUSY`` is set.
     - ``registers`` (first register cycle after a core reset, refused
       during the clear; right after a disable, where an access through the
       register port arrives after the write-back has ended, so only the
       outcome is checked)
   * - R8
     - NCO interpolation passed 16-bit full scale near the crest and wrapped.
     - high
     - The table amplitude is 2^15 - 1 and the interpolator saturates at
       plus and minus 32767.
     - ``crest``; model unit test of the crest phase codes
   * - R9
     - A core reset corrupted a register read already in the crossing.
     - high
     - The core-side acknowledge and held read data are not cleared by the
       core reset, and the acknowledge rises an edge after the read data are
       taken, only while the core is out of reset.
     - ``core_reset`` (core reset 0 to 40 ns after the core acknowledges),
       ``reset_phases`` (each reset at every edge of an access)
   * - R10
     - The planned-size setting allows three times the estimate.
     - high
     - Not changed: the setting is twice the estimate on purpose, and the
       size is held by the sizing rule and the measured count.
     - trial synthesis count by unit (runs/)
   * - R11
     - West and east pins could fall in the northern quarter.
     - medium
     - West and east pins stay below 0.69 of the base height.
     - ``scripts/check_floorplan.py`` in CI
   * - R12
     - The trim took its whole strip out of the lanes' channels.
     - medium
     - The table cluster and the lane channels are placed for the trimmed
       middle band from the base on.
     - placement of the trimmed outline with its density map (runs/)
   * - R13
     - SRAM inputs failed hold at the slow corner with balanced clocks.
     - medium
     - The SRAM clocks are taken about 1.0 ns early from the tree.
     - hold at the SRAM pins on the base revision's final database (port
       register leaves, three-round ECO, commit 8329887): +0.235 ns slow and
       +0.032 ns fast, none below 0, SRAM clocks 0.32 to 1.00 ns ahead of
       the register median at the slow corner (``make sram-hold`` on
       sign-off's SPEF, runs/route-base.rst)
   * - R14
     - The tracker estimate was low.
     - medium
     - The estimate was raised to 3,800 cells a port, and trial synthesis
       decides.
     - trial synthesis count by unit (runs/)
   * - S1
     - After a core reset or a dropped beat, beats of receivers 4 to 7 could
       be taken as receivers 0 to 3, swapping ports with no error flag.
     - high
     - ``west_frame`` marks receiver 0 on lane 0, and the engine discards
       beats until a mark after a reset, a resynchronize command or a partial
       beat.
     - ``partial``, ``core_reset``
   * - S2
     - The starting phase of w came from one real sample, which gives 0 or
       180 degrees whatever the signal phase.
     - high
     - w is the sum of the point's frames 0 and 1, and the error is forced to
       zero until w is set.
     - ``sweep`` (revisits start locked), model unit test
   * - S3
     - Accumulator phases differed between ports at each revisit, so the
       cross-port phase did not repeat.
     - high
     - Every port's accumulator takes phase 0 for frame 0 of every point.
     - ``sweep`` (revisited records equal to the model's)
   * - S4
     - Back-to-back points overlapped in the tracker with one v per port, so
       the last errors of a point changed the next point's v.
     - high
     - Each port keeps v for the running and the next point, and tracker
       samples carry their point.
     - ``workload``, ``sweep`` (same index back to back)
   * - S5
     - A stalled east link lost records, because nothing held back new points.
     - high
     - Two record buffers; a point is armed only when it can reserve one.
     - ``stall``
   * - S6
     - An odd dwell left the mixer image in the integrated results.
     - medium
     - ``DWELL`` accepts only even values, and an odd write is refused.
     - ``registers``
