Point queue, state write and register-port reset repairs
========================================================

Three faults of the RTL at commit c8eae17, mended in commit 6de12df, each
with a bench run that fails on the old RTL and passes on the new one. The
bench of commit 6de12df was built once against each RTL
(``RTL_FILES=... scripts/run_bench.sh``) on this machine.

Point queue
-----------

``seq_ready`` was formed from ``ENABLE``, the state clear, the queued point
and the finishing point, but not from an armed point, so a third point could
be accepted while one was armed and one running. Its state words were read
at t_a + 1, before the running point's write-back, and the same-index bypass
compared it only with the armed point. A revisit of index 306 after 306 and
367 at ``DWELL`` 64 therefore started with ``seq_locked`` 0x0. When the armed
point was dropped instead, the third point was armed within a few edges and
turned ``active_bank`` back to the bank that the finishing point was still
updating, which spoiled the finishing point's lock flags and write-back and
the third point's beats. ``seq_ready`` now also waits for ``armed_next``.

State write
-----------

``previous_valid`` was cleared only by a drop, so the bypass outlived an
``ENABLE`` clear, and a point of the same index after a ``STATE`` write ran
from the earlier point's live state. The bypass now ends while ``ENABLE`` is
clear.

Register-port reset domains
---------------------------

The held request data were cleared by the ``clk_csr`` half of the
register-port reset while the core could still start on them, the core's
request synchronizer and acknowledge were cleared by two branches of a reset
tree, and the acknowledge and read data were taken from sources that the
core reset clears asynchronously. The held request data now take no reset,
the ``clk_core`` half of the register-port reset is a two-flop synchronizer
that clears the request synchronizer, acknowledge and response at one edge,
and the acknowledge rises an edge after the response is taken, only while
``core_running`` is set.

Bench
-----

============  =====================================================  ==================
run           RTL of commit c8eae17 (first error)                    RTL of 6de12df
============  =====================================================  ==================
point_queue   FAIL: ``seq_ready 1 after edge 13, expected 0 from     PASS, 10,834 checks
              edge 0 to 16: P1 queued or armed``
state_write   FAIL: ``seq_locked 0000 after edge 13, expected 1111   PASS, 7,076 checks
              from edge 13 to 99``
reset_phases  FAIL: ``... port half 0.1 ns after core edge 7: the    PASS, 367,524
              core ran write DWELL = 0x00000900, the request was     checks, 4,524
              write LOOP_GAINS = 0x00000904``                        reset trials
============  =====================================================  ==================

With ``+error_limit`` raised, the old RTL fails every variant of
``point_queue`` (indices 242/377/242, 242/377/119, 242/242/242: P1's header
lock flags 0011 where 1111 is due, P3's beats wrong, for example
0x0008acb4176fd120 where 0xe8902ee0000706d4 is due), and ``reset_phases``
shows each mode: a ``LOOP_GAINS`` write run as ``CONTROL`` = 0 or ``DWELL`` =
0x900, a ``PARTIAL_BEATS`` clear run twice, a ``BASE[2]`` read answered as
0x400020eb where 0x9e3720eb is due. The vector runs fail on the old RTL too,
because their cases were generated again from the mended model. On the new
RTL all fourteen runs pass (6.2 s), and ``signoff run signoff/pce.toml --only
lock,design,bench,mutants,coverage`` passes every group.

Not covered
-----------

- ``LANES = 2``: the bench is built at the default four lanes.
- ``reset_phases`` does not place the ``clk_core`` half of the register-port
  reset ahead of its ``clk_csr`` half by more than a fraction of a cycle,
  since the synchronizer acts a full ``clk_core`` period after the pin falls
  at the earliest. Such a case stopped on the front end's
  ``held_response_stable`` assertion.
- A ``STATE`` write and an ``ALIGN_ERRORS`` clear are not swept under reset
  (a ``TABLE`` write and a ``PARTIAL_BEATS`` clear stand for them). A second
  run of an access that changes nothing visible is caught only by the run's
  check on the register file's start of each access.
- Sign-off's bench leaves out ``state_write`` and ``reset_phases`` (twelve
  runs at most, none reaching inside the design); ``scripts/run_bench.sh``
  makes them.
