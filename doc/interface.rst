Interface specification
=======================

The phase-coherence engine (``pce``) takes eight real IF receivers from the ADC
capture block on its west edge, mixes them to baseband with one NCO per port,
integrates one complex result per receiver and sweep point, and sends a record
per point to the calibration DSP on its east edge. Four tracking loops, one per
port, steer the NCO phase accumulators from the ports' reference receivers. The
sweep sequencer on the north edge starts points, and the register port on the
south edge configures the engine and reaches its tables and state memories.

This document specifies everything that can be seen at the ports and registers.
Figures are at ``LANES = 4``, the built size. The RTL accepts ``LANES`` of 2 and
4, the values that divide a frame into whole beats.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 115 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``clk_csr``
     - in
     - 1
     -
     - register clock, 50 MHz, asynchronous to ``clk_core``
   * - ``rst_csr_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``west_valid``
     - in
     - LANES
     - clk_core
     - lane k carries a sample
   * - ``west_sample``
     - in
     - 14 x LANES
     - clk_core
     - lane k in bits 14k+13..14k, two's complement
   * - ``west_frame``
     - in
     - 1
     - clk_core
     - lane 0 of this beat carries receiver 0 of a frame
   * - ``seq_point_start``
     - in
     - 1
     - clk_core
     - request to queue a point
   * - ``seq_freq_index``
     - in
     - 9
     - clk_core
     - frequency index of the requested point
   * - ``seq_ready``
     - out
     - 1
     - clk_core
     - a point can be queued
   * - ``seq_locked``
     - out
     - 4
     - clk_core
     - lock state of each port's loop
   * - ``east_valid``
     - out
     - 1
     - clk_core
     - a record beat is offered
   * - ``east_last``
     - out
     - 1
     - clk_core
     - the offered beat is the last of its record
   * - ``east_data``
     - out
     - 64
     - clk_core
     - record beat
   * - ``east_ready``
     - in
     - 1
     - clk_core
     - the DSP takes the offered beat
   * - ``csr_req``
     - in
     - 1
     - clk_csr
     - register request level
   * - ``csr_write``
     - in
     - 1
     - clk_csr
     - 1 for a write, 0 for a read
   * - ``csr_addr``
     - in
     - 16
     - clk_csr
     - word address
   * - ``csr_wdata``
     - in
     - 32
     - clk_csr
     - write data
   * - ``csr_ack``
     - out
     - 1
     - clk_csr
     - acknowledge level
   * - ``csr_error``
     - out
     - 1
     - clk_csr
     - the access was refused, valid while ``csr_ack`` is high
   * - ``csr_rdata``
     - out
     - 32
     - clk_csr
     - read data, valid while ``csr_ack`` is high
   * - ``scan_enable``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 9
     -
     - scan chain inputs, chains 0 to 7 on clk_core, chain 8 on clk_csr
   * - ``scan_out``
     - out
     - 9
     -
     - scan chain outputs

Every input is sampled on the rising edge of its clock. Every output is driven
from a register on the rising edge of its clock. In this document an edge is a
rising edge of ``clk_core`` unless ``clk_csr`` is named, and "at edge t" means
the value that a register samples or takes at that edge.

Samples on the west lanes
-------------------------

Receiver r = 2p is the reference of port p and r = 2p + 1 its test receiver.
The ADC samples all eight receivers of a frame at one instant and delivers
them in receiver order. Stream sample s = 8n + r is receiver r of frame n.

The lanes move in beats. A beat is *full* when every bit of ``west_valid`` is
set, *empty* when none is, and *partial* otherwise. In a full beat lane k
carries the stream sample after lane k - 1, so at ``LANES = 4`` a frame is two
beats: beat 0 carries receivers 0 to 3 on lanes 0 to 3, and beat 1 carries
receivers 4 to 7. Empty beats may come at any time and are ignored.

The engine is *aligned* when it knows which receiver lane 0 carries. It
becomes aligned on a full beat with ``west_frame`` set, which is beat 0 of a
frame. It loses alignment on:

- a core reset, or ``ENABLE`` clear;
- a partial beat, which is dropped and counted in ``PARTIAL_BEATS``;
- a write of 1 to ``CONTROL.RESYNC``;
- a full beat with ``west_frame`` set where a beat other than beat 0 of a frame
  was due, which is counted in ``ALIGN_ERRORS`` and then taken as beat 0 of a
  new frame.

While unaligned, full beats without ``west_frame`` are discarded. While
``ENABLE`` is clear, every beat is ignored and nothing is counted. Partial
beats are counted whether or not the engine is aligned, and empty beats are
ignored even with ``west_frame`` set. Each beat takes effect at the edge after
the one that sampled it: a partial beat or a misplaced mark sampled at edge E
drops alignment, drops points and frees buffers at edge E + 1, and
``seq_ready`` after E + 1 shows the result. The ADC may set ``west_frame`` on
every beat 0, or only now and then.

The NCO reads its table ahead of the samples. When a full beat is accepted
while aligned, the engine issues the LO for the beat four beats later in the
stream. The beat that aligns the engine issues nothing, so it and the four
beats after it have no LO and are never part of a point, and the first frame
issue comes with the second beat after it (the fourth at ``LANES = 2``). An
*issue edge* is the edge after the one that sampled the accepted beat. A *frame
issue* is the issue of beat 0 of a frame. All lane phases of a frame are fixed
at its frame issue.

When alignment is lost, beats already issued but not yet received are lost
too, and the running point is dropped (see Points on the sequencer port).

Points on the sequencer port
----------------------------

A point is queued at the edge where ``seq_point_start`` and ``seq_ready`` are
both high, the *accept edge* t_a. ``seq_freq_index`` is sampled at the same
edge. The engine holds one queued or armed point and one running point.

``seq_ready`` is a register. After each edge it is high when all of these
hold after that edge, so it is low after an accept edge:

- ``ENABLE`` is set, and the core is out of reset;
- the state memories are not being cleared after reset;
- no point is queued or armed;
- no state write-back is pending (see below).

A queued point is *armed* at the first frame issue edge x that satisfies all
of these:

- x >= t_a + 12;
- no other point is armed, and no point is running or the running point
  issues its second-to-last frame at x;
- one of the two record buffers is free to reserve for it.

It starts with the frame of the second frame issue after x, which is its
frame 0, and runs for ``DWELL`` frame issues. Back-to-back points therefore
lose no frame. At ``LANES = 4`` a frame takes two cycles at full rate, so the
shortest dwell of 16 frames (32 cycles) leaves room to queue the next point
once ``seq_ready`` rises.

The write-back of a point is pending after its last frame issue edge and
after edges up to T + 8, where T is the edge that sampled its last sample
(receiver 7 of its last frame). The write happens at edge T + 9, so the
earliest accept edge after a point is T + 10.

A point is *dropped* when alignment is lost or ``ENABLE`` is cleared before its
last sample is sampled. A dropped point sends no record and writes no state,
its record buffer is freed and its pending write-back ends. An armed point
that has not started yet stays armed and still starts at the second frame
issue after its arming edge, whenever that comes.

The point number counts accepted points from 0 after a core reset, modulo
2^16, so a dropped point leaves a gap in the numbers of the records.

A point takes ``DWELL``, and its frequency word for each port
f_p = ``BASE[p]`` + i x ``STEP[p]`` modulo 2^32 (i its frequency index), from
the register values at its accept edge.

``seq_locked[p]`` shows the lock state of port p for the current point, the
one whose v the frame advances use, which changes at an arming edge (see
Tracking loop). It is low before the first point.

Tracking loop and arithmetic
----------------------------

Arithmetic is two's complement. RNE(x, k) is x / 2^k rounded to the nearest
integer, ties to the even one. SAT(x, m) limits x to the range
-(2^(m-1) - 1) .. 2^(m-1) - 1. Phases, frequency words and v are 32-bit
unsigned words, one turn being 2^32, and wrap modulo 2^32.

NCO table
~~~~~~~~~

Word i (0 to 255) of the table holds {sine[31:16], cosine[15:0]} at angle
a_i = (i + 1/2) x (pi/2) / 256, each round((2^15 - 1) x sin a_i) and
round((2^15 - 1) x cos a_i). Software loads the table before it sets
``ENABLE``. The engine uses the table as loaded, whatever it holds.

Phase to cosine and sine
~~~~~~~~~~~~~~~~~~~~~~~~

For a phase phi, q = phi[31:30], i = phi[29:22], u = phi[21:14], and
D = (u - 128) x 201, a signed value. D counts the offset from the table angle
in units of 2^-23 rad, because 201 / 2^23 is (pi/2) / 2^16 within 0.03%. With S and C the sine and cosine halves
of word i:

- c = SAT(C - RNE(S x D, 23), 16)
- s = SAT(S + RNE(C x D, 23), 16)

The quadrant then gives the LO cosine and sine (cos, sin): q = 0 gives (c, s),
q = 1 gives (-s, c), q = 2 gives (-c, -s) and q = 3 gives (s, -c).

Mixer and integrators
~~~~~~~~~~~~~~~~~~~~~

A sample x of receiver r in frame n of a point uses the phase of its port for
that frame. The mixed sample is I = x x cos and Q = -(x x sin), each 30 bits
and exact. Integrator r sums I and Q over the point's frames in 48 bits. The
tracker takes y = (RNE(I, 12), RNE(Q, 12)) of the reference receivers.

Phase detector and loop filter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For port p, let y(n) be the reference sample of frame n of the point, and
z(n) = y(n) + y(n - 1) for n >= 1, which nulls the mixer image at the nominal
IF (a quarter of the per-receiver sample rate).

- n = 0 and n = 1: the error is forced to zero. At n = 1, w = z(1), and
  P = wI^2 + wQ^2. L is the position of the leading one of P (0 for P = 0).
- n >= 2: e = zQ x wI - zI x wQ, exact. The normalized error is
  e_n = SAT(e x 2^(29 - L), 32), rounded by RNE where 29 - L is negative.
  Then v = v + RNE(e_n, ``KI``), and the proportional term
  g = RNE(e_n, ``KP``) is added to the port's phase accumulator.

Lock: a port counts consecutive frames n >= 2 with |e_n| < ``LOCK_THRESHOLD``,
up to 8, at edge E + 7. It is locked while the count is 8, and a frame
at or over the threshold sets the count to 0. Like v, each port keeps a count
for the current and the next point. The next point's count is set at its
arming edge, to 8 if its stored lock flag is set and to 0 otherwise.

Phase accumulators and drift
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port has a phase accumulator phi_p. The source port s is
``DRIFT_SOURCE``, and its v is the common drift d. For each other port the
drift term is t_p = RNE(h_p x d, 12) modulo 2^32, with d taken as a signed
32-bit value and h_p = ``DRIFT_GAIN[p]``
(signed, 12 fraction bits), and t_s = 0.

- At a frame issue edge the frame takes phase phi_p, and phi_p advances by
  f_p + v_p + t_p.
- At frame 0 of a point the frame takes phase 0 at every port, and phi_p
  becomes f_p + v_p + t_p with the new point's values.
- The proportional term g of a reference sample sampled at edge E is added
  to phi_p at edge E + 8, in the same addition as any frame advance there.
  A term of an earlier point is not added once the next point has started.

A frame advance at edge x uses v and t as held after edge x - 1. v changes at
edge E + 8 for a reference sample sampled at edge E, and t_p after edge y
follows d as held after edge y - 3. From its arming edge on, the next point's
v is the one that frame advances and the drift term use, which is why a point
starts two frame issues after its arming edge. Each port keeps v for
the running and for the next point, so the last frames of a point still update
their own v while the next point runs.

At arming, the next point's v and lock flag come from its state word, read at
edge t_a + 1. If its frequency index equals that of the point armed before it,
that point was not dropped, and ``ENABLE`` has not been cleared since it was
armed, they come from that point's v and lock state as held before the arming
edge instead, because its write-back may come after the read.

State memories
~~~~~~~~~~~~~~

Each port keeps a 64-bit state word for each of the 512 frequency indices:
{v in bits 63:32, P[37:7] in bits 31:1, lock flag in bit 0}. All zero means no
stored lock. At edge T + 9 of a point (T as above), every port writes the
point's final v, P and lock flag to the word of the point's index.

After a core reset the engine writes zeros to all 512 words of every state
memory before ``seq_ready`` can rise. ``STATUS.STATE_BUSY`` is set while this
clear or a write-back is pending.

Records on the east link
------------------------

A record is nine beats. Beat 0 is the header, beats 1 to 8 carry receivers 0
to 7 as {I[63:32], Q[31:0]}, each SAT(RNE(sum, ``RESULT_SHIFT``), 32).
``east_last`` is set on beat 8.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
   * - 63:48
     - point number, counting from 0 after a core reset, modulo 2^16
   * - 47:41
     - zero
   * - 40:32
     - frequency index
   * - 31:16
     - dwell in frames
   * - 15:8
     - clip flags: bit 8 + r is set when a sample of receiver r in the point was
       -8192 or 8191
   * - 7:4
     - zero
   * - 3:0
     - lock flags: bit p is port p's lock state after its last frame

The link is valid/ready: a beat transfers at an edge where ``east_valid`` and
``east_ready`` are both high, and ``east_valid``, ``east_last`` and
``east_data`` hold until it transfers. With T the edge that sampled the point's
last sample, the header is offered from edge T + 7, or from the edge of the
previous record's last transfer if that is later, and each further beat is
offered from the edge of the transfer before it. With ``east_ready`` high, the
last beat therefore transfers at edge T + 16, whatever the valid pattern on
the west lanes.

The engine has two record buffers. A point reserves one when it is armed and
frees it when its last beat transfers (a buffer freed at edge k can be
reserved from edge k + 1), so a stalled link delays new points
(through arming and ``seq_ready``) and never loses or mixes a record.

Register port
-------------

An access is a four-phase handshake on ``clk_csr``. The requester raises
``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable, and
holds them until ``csr_ack`` rises. ``csr_rdata`` and ``csr_error`` are valid
while ``csr_ack`` is high. The requester then drops ``csr_req``, the engine
drops ``csr_ack``, and a new request may start once ``csr_ack`` is low. An
access takes about ten ``clk_csr`` cycles. A refused access (``csr_error``
high) changes nothing and reads zero.

.. list-table:: Register map (word addresses)
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x0000
     - ``ID``
     - R
     - 0x50434501
     - block identifier
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``ENABLE``; bit 1 ``RESYNC``, a write of 1 drops alignment, reads 0
   * - 0x0002
     - ``STATUS``
     - R
     -
     - bit 0 ``STATE_BUSY``, bit 1 aligned, bit 2 a point is armed or issuing
       its frames, bit 3 a point is queued and not yet armed
   * - 0x0003
     - ``PARTIAL_BEATS``
     - R, write clears
     - 0
     - partial beats dropped, 16 bits, stops at 0xFFFF
   * - 0x0004
     - ``ALIGN_ERRORS``
     - R, write clears
     - 0
     - frame marks out of place, 16 bits, stops at 0xFFFF
   * - 0x0008
     - ``DWELL``
     - RW
     - 16
     - frames per point, even, 16 to 65,534
   * - 0x0009
     - ``LOOP_GAINS``
     - RW
     - 0x0A04
     - bits 4:0 ``KP``, bits 12:8 ``KI``
   * - 0x000A
     - ``DRIFT_SOURCE``
     - RW
     - 0
     - bits 1:0, the source port
   * - 0x000B
     - ``LOCK_THRESHOLD``
     - RW
     - 0x01000000
     - lock threshold on |e_n|, unsigned
   * - 0x000C
     - ``RESULT_SHIFT``
     - RW
     - 0
     - bits 4:0, 0 to 16
   * - 0x0010 + p
     - ``BASE[p]``
     - RW
     - 0x40000000
     - frequency word at index 0
   * - 0x0014 + p
     - ``STEP[p]``
     - RW
     - 0
     - frequency word step per index
   * - 0x0018 + p
     - ``DRIFT_GAIN[p]``
     - RW
     - 0x1000
     - bits 15:0, h_p, signed with 12 fraction bits
   * - 0x0100 + i
     - ``TABLE[i]``
     - RW
     -
     - NCO table word i; a write goes to every lane's table, a read comes from
       lane 0's
   * - 0x1000 + 0x400 p + 2 i + h
     - ``STATE[p][i]``
     - RW
     -
     - state word of port p, index i: h = 0 bits 31:0, h = 1 bits 63:32

Bits that the map does not name read as 0.

An access is refused with ``csr_error`` when:

- its address is not in the map, or it writes a read-only register;
- it writes ``DWELL`` with an odd value or one outside 16 to 65,534, because an
  odd dwell leaves the mixer image in the integrated results;
- it writes ``RESULT_SHIFT`` above 16;
- it reaches ``TABLE`` while ``ENABLE`` is set;
- it reaches ``STATE`` while ``ENABLE`` is set or ``STATE_BUSY`` is set.

Configuration registers may be written while ``ENABLE`` is set. A point takes
``DWELL``, ``BASE`` and ``STEP`` at its accept edge. Points in progress while
one of the other values changes have undefined receiver beats, lock flags and
stored state. Change them while ``ENABLE`` is clear for a defined result.

Setting ``ENABLE`` starts the engine unaligned and idle. A write of 1 to
``ENABLE`` while it is set changes nothing. Clearing it drops the
queued, armed and running points, with no record and no write-back for
them. A point whose last sample was already sampled completes its record and
its write-back, which is why ``STATE_BUSY`` can stay set for a few cycles after
a disable.

Resets
------

``rst_core_n`` is asserted asynchronously and released synchronously.
``rst_csr_n`` acts the same way on the ``clk_csr`` side of the register port
and reaches its ``clk_core`` side through a synchronizer, so hold it low for at
least two ``clk_core`` cycles with ``clk_core`` running.

While ``rst_core_n`` is low, ``seq_ready`` and ``east_valid`` are low, west
samples are ignored, the registers return to their reset values and no
register access is executed. A request that is pending when the core leaves
reset is executed once, after the reset. The acknowledge and read data that
the core side holds are not cleared by ``rst_core_n``, so an access that the
core executed before a core reset completes with its real data. The core
answers an access one edge after it executes it, and only while it is out of
reset, so an access executed at the edge before a core reset is not answered
and is executed again after the reset. After a core
reset the state memories are cleared (one word a cycle, so ``seq_ready`` can
rise, and ``STATE_BUSY`` falls, at the 514th ``clk_core`` edge after
``rst_core_n`` is released), records in the
buffers are lost, and the point number restarts at 0. Table contents are kept,
and a table write that a core reset cuts writes no word but its own.

While ``rst_csr_n`` is low, ``csr_ack`` is low and no request is taken. A core
access already started completes inside the core, and the core drops its
acknowledge once it sees the request gone. A reset of the register port alone
leaves the engine running.

Requests that meet
------------------

- A table access while ``ENABLE`` is set is refused, so the engine's table
  reads never meet a register access.
- A state access is refused while the engine is enabled, during the clear after
  reset and while a write-back is pending, so it never meets an engine access.
- Two consecutive points with the same index: the later point starts from the
  earlier one's live state at its arming edge, and the earlier one's
  write-back still stores its own final state.
- A ``CONTROL`` write that clears ``ENABLE`` in the same edge as an accept
  edge drops the point.
- A ``RESYNC`` write and a frame mark in the same beat: alignment is lost, and
  the next frame mark realigns.
- A ``RESYNC`` write or an ``ENABLE`` clear during a point's last frame: the
  point is dropped or completes, which is free. The core edge at which a
  register write acts cannot be seen at the ports.

Test ports
----------

``scan_enable`` and ``test_mode`` are 0 in functional operation. With
``test_mode`` high the reset synchronizers pass the reset pins straight through
and every clock gate passes its clock while ``scan_enable`` is high. Nine scan
chains, eight on ``clk_core`` and one on ``clk_csr``, are stitched after
placement between ``scan_in`` and ``scan_out``. Before stitching ``scan_out`` is
held low.
