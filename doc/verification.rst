Verification
============

The engine is verified at its top level by one self-checking testbench,
``tb/pce_tb.sv`` (module ``pce_tb``). It instantiates ``pce`` as ``dut`` with
its default parameters and reaches it through its ports alone, except in the
``reset_phases`` run, which forces reset nets inside the register port to stand
for the skew of a reset tree. That run is built only with ``PCE_RESET_PHASES``
defined, from ``tests/resets/pce_reset_phases.svh``. Sign-off runs the bench
without it and without ``state_write``, since its bench takes twelve runs at
most and none that reaches inside the design, so ``scripts/run_bench.sh`` is
the place where all fourteen runs are made. The bench was written from the
interface specification, and its expected results come either from the
reference model (``model/pce_model.py``) through generated vector cases, or
from rules of the specification checked directly.

``clk_core`` takes its period from ``+period_ns`` (8.695 ns), and ``clk_csr``
runs at 20 ns. Both resets are asserted at time zero. ``rst_core_n`` is
released on a falling edge of ``clk_core`` and ``rst_csr_n`` in the high phase
of ``clk_csr``, so that a request raised on the next falling edge meets the
first register cycle. A run is selected with ``+test=NAME``.

Running the bench
-----------------

``scripts/run_bench.sh`` builds the bench with Verilator (``--binary
--timing``, ``-DFUNCTIONAL`` for the SRAM models, ``-DPCE_RESET_PHASES``)
against the file list of ``design.json``, the kit's SRAM models and
``tb/models/sg13g2_slgcp_1.sv``. It then makes every run, or the runs you
name::

   scripts/run_bench.sh
   scripts/run_bench.sh workload core_reset

The build and one log per run are placed in ``build/bench/``. Each line of the
summary gives the run, PASS or FAIL, its time and its count of checks, and a
failure is followed by its first error lines. A run passes only when its last
line is ``BENCH PASS``. You can set ``RTL_FILES`` to build against another file
list, and add ``+error_limit=N`` by hand to see more than the first ten errors.

Every run counts its checks, reports its progress, and stops with ``BENCH
FAIL`` and a reason at the tenth error, at a register access that is not
acknowledged within 400 ``clk_csr`` cycles, or at its watchdog. The watchdog
allows 2 ms of simulated time for ``core_reset`` and ``csr_reset`` and 4 ms for
``registers``. A vector run gets 100 us, plus 1 us for each setup write and
readback, plus two core periods for each stream cycle. A run that checked
nothing fails.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 58 14

   * - run
     - what it checks
     - finding
   * - ``workload``
     - Twenty back-to-back points at full rate, queued as soon as
       ``seq_ready`` allows, against the model. Prints the throughput and
       result latency figures and fails when the latency differs between
       points or exceeds 17 cycles.
     - R6, S4
   * - ``idle_start``
     - A point requested before any beat arrives, a start from idle, requests
       in the first cycle after a point ends at both frame phases, and a
       request held from a point's last frame, against the model.
     - R1
   * - ``sweep``
     - A segmented sweep that revisits indices after other points moved the
       accumulators, with a locked state for one index written in setup,
       against the model and the state read back.
     - R3, S2, S3, S4
   * - ``partial``
     - A partial beat inside a running point, a burst of partial beats while
       frame marks are sparse, and a misplaced mark, against the model and the
       counters read back.
     - R4, S1
   * - ``sparse``
     - Random empty beats and gaps, against the model, with the same result
       latency for every point.
     - R6
   * - ``stall``
     - ``east_ready`` low for 200 cycles after the second record and then on
       every other beat, with held requests, against the model.
     - S5
   * - ``gain``
     - Reference levels from 40 dB below full scale to overdriven, two ports
       at the nominal IF with noise-free test receivers, then references that
       step up after a weak start so that e_n saturates in its left shift,
       against the model and the v read back from state.
     - R2, R5
   * - ``crest``
     - Table words 1 and 254 built at an amplitude of 2^15, and LO phases that
       step across them, so the interpolator saturates, against the model.
     - R8
   * - ``registers``
     - Every register's reset value, read and write, and every ``csr_error``
       rule. Counters, alignment and point status. Table and state access while
       enabled, right after a disable, and in the first register cycle after
       a core reset while the state clear runs.
     - R7, S6
   * - ``core_reset``
     - ``rst_core_n`` alone in mid-traffic, a register read cut by a core
       reset, and an access in the first register cycle after the reset.
       Beats are discarded after the reset until a frame mark. Both resets
       pass straight through with ``test_mode`` high.
     - R9, S1
   * - ``csr_reset``
     - ``rst_csr_n`` alone in mid-traffic, during each step of a read and a
       write, and an access in the first register cycle after the reset.
     -
   * - ``point_queue``
     - ``seq_point_start`` held high with indices 306, 367, 306 at ``DWELL``
       64: ``seq_ready`` stays low while a point is queued or armed, and the
       revisited index is accepted at T + 10 and starts locked. Then three
       points at ``DWELL`` 16 with a third of the beats empty, the second one
       dropped by a misplaced mark after the first one's last sample, for the
       indices 242/377/242, 242/377/119 and 242/242/242: accept and arming
       edges, ``seq_locked``, both records' headers and beats, and the state
       read back. Ten back-to-back points at ``DWELL`` 16 keep 4.000 samples
       per cycle, with each last beat at T + 16.
     - R3
   * - ``state_write``
     - A point that ends unlocked, then ``ENABLE`` cleared, its state words
       written and read back, and ``ENABLE`` set again: the next point of the
       same index starts from the written words (``seq_locked`` 0xF, the
       written v in its beats and write-back).
     - R3
   * - ``reset_phases``
     - Each reset alone at every core edge of an access, from before the
       request to after the acknowledge, for a ``LOOP_GAINS`` write with the
       engine running, a ``PARTIAL_BEATS`` clear, a ``RESYNC``, a ``BASE``
       read and a ``TABLE`` write. The two halves of the register-port reset
       at different core edges, with some held request bits late, and part
       of the register file's sources reset just before the edge that answers
       a read (``BASE``, ``STATE``). Address and data bits that the core reset
       clears take it just before the edge at which the table SRAMs take a
       ``TABLE[25]`` write, and the words that a partly cleared address reaches
       (``TABLE[24]``, 17, 16, 9, 8, 1 and 0) are read back after each trial.
       Every access the core runs must be the last one requested and run once,
       a read answers with its own value or not before the reset, and no other
       register or table word changes.
     - R9

Vector cases
------------

The model writes one folder ``tests/cases/NAME/`` for each vector run, with
plain hex text files (one word a line, an optional comment on the first line
only). The bench reads them itself and fails when a file is missing or empty,
when a line does not have exactly the stated number of hex digits, when a
reserved bit is set, when a cycle count disagrees, or when a list lacks its end
mark. Only ``readback.hex`` may be absent.

.. list-table::
   :header-rows: 1
   :widths: 16 10 60

   * - file
     - digits
     - content
   * - ``setup.hex``
     - 12
     - register writes, address[47:32] and data[31:0], ending with
       ``FFFF00000000``
   * - ``stream.hex``
     - 19
     - line 0 the cycle count N, then one line per stream cycle: [73] marks the
       beat that holds a point's last sample, [71] ``seq_point_start``,
       [70:62] ``seq_freq_index``, [61] ``east_ready``, [60] ``west_frame``,
       [59:56] ``west_valid``, [55:0] ``west_sample``
   * - ``expect.hex``
     - 18
     - line 0 N again, then one line per cycle: [70] ``seq_ready``, [69:66]
       ``seq_locked``, [65] ``east_valid``, [64] ``east_last``, [63:0]
       ``east_data``
   * - ``readback.hex``
     - 12
     - addresses and expected data, ending with ``FFFF00000000``

After both resets the bench waits until ``STATUS.STATE_BUSY`` reads 0, then
applies every setup write and requires each to be acknowledged without
``csr_error``. Stream cycle 0 begins 16 core cycles after the acknowledge of
the last write has fallen. Line c of the stream is driven on the falling edge
before stream edge c, and line c of the expected outputs is compared on the
falling edge after it. ``seq_ready``, ``seq_locked`` and ``east_valid`` are
compared in every cycle, and ``east_last`` and ``east_data`` whenever
``east_valid`` is expected high. After the stream the inputs are held idle
with ``east_ready`` high, ``CONTROL`` is written to 0, the bench waits for
``STATE_BUSY`` to clear, and every address in ``readback.hex`` is read and
compared.

The ``gain`` case ends with five points that saturate the normalized error
e_n in its left shift, which a steady reference never does, because the
magnitude of e then stays near or below P. In four of them every reference is weak for the point's first
two frames and then steps up by 20 dB with a quarter-turn jump, and each port
takes each of four weak levels once. In the fifth the stored v of the drift
source is a quarter turn plus 7 degrees, so frame 1's LO lies opposite frame
0's, and references of one LSB in both frames give P = 1 and L = 0. The
generator counts the saturations on each port and stops unless every port
saturates at L = 0 and at three other values of L, and unless at least four
different bits of e above bit L + 1 each decide an overflow alone.
``python3 model/gen_cases.py`` prints for the present case:

.. list-table::
   :header-rows: 1

   * - port
     - L of the saturated errors
     - bits of e that decide an overflow alone
   * - 0
     - 0, 7, 10, 14, 18
     - 2 to 5, 9 to 14, 17, 18, 20, 21
   * - 1
     - 0, 10, 13, 15, 18
     - 2, 3, 5, 12, 13, 15, 17, 18, 20, 21
   * - 2
     - 0, 10, 11, 15, 18
     - 2, 3, 5, 12 to 15, 17, 18, 20, 21
   * - 3
     - 0, 9, 12, 15, 18
     - 2, 3, 4, 11, 12, 14, 15, 17, 18, 20, 21

The k-th marked beat is paired with the k-th record. The result latency of a
point is the stream edge of its record's last transfer less the edge of its
marked beat. It is compared between all points whose record met
``east_ready`` high from the marked beat to the last transfer, in every vector
run. The ``workload`` run also prints two figures:

- ``FIGURE samples_per_cycle``, 8 times the sum of the dwell fields of records
  2 to N, over the edges from the last transfer of record 1 to that of
  record N;
- ``FIGURE result_latency_cycles``, the common latency.

Checks in every run
-------------------

These rules of the specification are checked on every edge of every run, with
or without vectors:

- ``seq_ready`` is low after each accept edge, and both ``seq_ready`` and
  ``east_valid`` are low while ``rst_core_n`` is low. ``seq_locked`` is low
  until the first point after a core reset is accepted.
- A stalled beat holds ``east_valid``, ``east_last`` and ``east_data`` until it
  transfers, and ``east_last`` comes on the ninth beat of every record.
- The header of every record carries a point number above that of the record
  before it, the frequency index and ``DWELL`` that its point had at its
  accept edge, and zero reserved fields.
- ``csr_ack`` is low while ``rst_csr_n`` is low, rises only after ``csr_req``,
  falls only after ``csr_req`` has fallen, and ``csr_rdata`` and ``csr_error``
  hold while it is high. A refused access reads zero.

Directed runs
-------------

The directed runs have no vectors. Where they need traffic they load the NCO
table, set a dwell of 16 frames, and drive full beats with a frame mark on
every beat 0 and a quarter-rate tone below full scale on each receiver. The
sequencer holds ``seq_point_start`` high, so a point is queued whenever
``seq_ready`` allows it. With this traffic the bench also checks that no
header has a clip flag, and that consecutive records end exactly 2 x
``DWELL`` cycles apart, which holds only if the result latency is the same for
every point.

``registers`` starts by reading ``STATUS`` in the first access after reset,
which must show only ``STATE_BUSY``, and checks that the clear takes 512 to
1,200 cycles. It writes two patterns and then the reset value to every
configuration register and reads them back, which also finds aliased
addresses. It writes and reads back all 256 table words and 88 state words
spread over the four ports and the index bits. Refusals are checked for 19
unmapped addresses, read and write, for writes to ``ID`` and ``STATUS``, for
``DWELL`` values that are odd (17, 19, 33, 65,535 and 1) or out of range, and
for ``RESULT_SHIFT`` above 16. With ``ENABLE`` set it checks that table and
state accesses are refused. It then checks the aligned bit against frame
marks, partial beats, a misplaced mark and ``RESYNC``, the counters and their
clear by a write, and that both counters stop at 0xFFFF. A point with a dwell
of 1,000 frames shows as queued while no beats arrive and as running once they
do, and a disable drops it without a record. Four times a disable is followed
at once by a state write to the word that the running points write back: an
accepted write must read back unchanged, and a refused one must not appear.
Last, a state write in the first register cycle after a core reset must be
refused, ``STATUS`` must show the clear, table contents must survive, and once
the clear ends every state word written earlier must read zero.

``core_reset`` runs its traffic with ``RESULT_SHIFT`` at 7. It asserts
``rst_core_n`` 3.3 ns after ``east_valid`` rises, in the middle of a record,
with partial
beats and a ``DWELL`` write during the reset. The write must not be
acknowledged before the release and must then take effect once, so that
``DWELL`` reads the written value and not its reset value. ``PARTIAL_BEATS``
and ``CONTROL`` must read zero. ``ENABLE`` is set during the clear, and
``seq_ready`` must stay low for at least 512 cycles after the release. Frame
marks are withheld at first, so the point then accepted must stay queued,
with ``STATUS`` showing neither alignment nor a running point, and send no
record. Once the marks return, the records that follow must number from 0. The run then makes 30 reads of
``LOCK_THRESHOLD``, each with a 60 ns core reset that starts 2 to 118 ns after
``csr_req`` rises, in steps of 4 ns. Each read must complete without error and
return either the written value or, if the core had not yet taken it, the
reset value. At least one read must return the written value with its
acknowledge arriving after the reset began, which is the case of a reset 0 to
40 ns after the core acknowledged. Then a read and a write are made in
the first register cycle after a core reset.

Last, ``core_reset`` repeats both resets with ``test_mode`` high and
``scan_enable`` low, where the two synchronizer stages are bypassed. A core
reset must return ``LOCK_THRESHOLD`` to its reset value, and ``seq_ready``
must rise after the state clear exactly 2 cycles sooner, counted from the
release, than after the same reset in functional operation. A read raised in
the first register cycle after a ``rst_csr_n`` release must be acknowledged
40 ns (two ``clk_csr`` cycles) sooner than in functional operation. Each
release of ``rst_csr_n`` is timed so that the register edge that should take
the read comes 3 ns before a ``clk_core`` edge, because the crossing to the
core would otherwise add one ``clk_csr`` cycle in one mode and not the other.

``csr_reset`` asserts ``rst_csr_n`` for 2 us during a read, with the requester
dropping its request as a register-domain device would. At least four records
and four accepted points must pass during the reset. Twelve short resets then
cut reads at steps of 10 ns through the handshake, and eight cut writes at
steps of 15 ns. After each reset the first register cycle carries a read of
``ID``, which must not return the data of the access that was cut, and a
written register must hold either its old or its new value. A request held
high through a reset must see ``csr_ack`` low until the release and then
complete. The engine must keep sending records throughout. At the end, a
full-scale square wave (8191 and -8192) on receiver 3 must set clip flag 11
and no other in every record whose point lies wholly inside it, and the flag
must clear again once the wave is gone.

Checks of the netlist and layout
--------------------------------

Four checks of the project's own run outside the testbench. Each is shown
failing on a bad input by ``make check-probes``, which writes the bad inputs
under ``build/checks/probes/`` at run time and passes only when every check
fails with the expected message.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - check
     - what it does
     - bad input it fails on
   * - ``make scan-check``
     - Traces the nine chains in the netlist written from a placed or routed
       database, compares them with the stitching, and shifts patterns
       through every chain in Verilator with the Liberty cell models.
     - a swapped pair of SCD pins, a dropped flop, SCE tied low on every
       hundredth flop of chain 0
   * - ``make xcheck``
     - A four-state Icarus simulation of the RTL that fails when a control
       output (``seq_ready``, ``seq_locked``, ``east_valid``, ``east_last``,
       ``csr_ack``, ``csr_error``, ``scan_out``) is unknown after reset.
     - an RTL copy in which ``east_valid`` keeps no reset
   * - ``correction_deadline``
     - The RTL assertion that holds the correction at 8 edges after a
       reference sample, inside the limit of 12, in every bench run.
     - an RTL copy in which the correction is marked one edge late
   * - ``make check-floorplan``
     - Utilization by the plan's definition, macro places and orientations,
       keep-outs, pins, supplies and routing layers, and the scan plan.
     - a copy of the placed database with one state SRAM flipped

The assertion watches ``correction_valid`` only, so a change that delayed the
correction data but not its valid would not trip it.
