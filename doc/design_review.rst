Design review
=============

The plan was reviewed against the requirements before design work, and again later
by a second reading. Each finding below came with a concrete failing case. The
fix is now part of the specification, and the last column names the test or run
that shows it. Bench runs are named by their plusargs (``test=review`` and so on).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - First instruction CMP "abcd" on a 512-byte window without it: lanes past
       the length count as "no lane hit", so the offset advances and wraps and
       the job ends as aborted.
     - high
     - A multi-lane issue at or past the length is a failed compare, and
       offsets never wrap.
     - bench ``test=review``: full non-matching window gives no match after
       about 128 issues
   * - R2
     - A queued job on window 3 scans the next packet's rows, which were
       written because no job was running there. Counting queued jobs as
       running deadlocks instead.
     - high
     - Per-window counts of accepted and retired jobs. A row waits only for
       jobs accepted before it, and a job only for rows accepted before it.
     - bench ``test=review``: queued job then new rows, and row then new
       descriptor
   * - R3
     - 16 write bubbles per fresh window cap the rate at ``2N/(N+16)``, so 1.7
       needs 91 issues a job. A write in an idle IS slot also collided with the
       previous thread's AD read.
     - medium
     - The bound and the workload are derived in the specification. Writes take
       the AD cycle after an empty IS cycle.
     - bench ``test=workload``: ``issue_rate`` and ``issues_per_job``
   * - R4
     - A dispatch in the latency run made two threads ready together and gave an
       interval of 8.
     - medium
     - The latency run loads its windows first and runs fewer than seven
       threads with no dispatch or write.
     - bench ``test=latency``: ``reissue_cycles``
   * - R5
     - "a?ab" needed two pushes in one instruction, and "(abc)+d" re-entered
       multi-lane mode at every loop and overflowed.
     - high
     - The restart point lives in the context, not on the stack, and a
       multi-lane bit marks the first instruction's scan.
     - bench ``test=review``: "a?ab" on "ab", "(abc)+d" on nine repeats, the
       reference's second example
   * - R6
     - A bytecode write during a core reset was acknowledged and dropped.
     - high
     - The core's reset state is synchronized into ``reg_clk``. Core-side
       requests get no acknowledge while it shows reset.
     - bench ``test=core_reset`` and ``test=reg_reset``
   * - R7
     - ``pl_ready`` from a flop with a synchronous reset stays 1 at the first
       edge of a reset, so the sender counts a row that the loader drops.
     - high
     - First fixed by gating ready and valid with the asynchronously asserted
       reset. That fix was replaced after C2 below: the reset is now synchronous
       in both directions, the port flops clear one cycle before the logic, and
       the specification states the latency.
     - bench assertions in the reset runs: no transfer from the stated edge on
   * - R8
     - Clock gates kept the synchronous reset from idle thread contexts, which
       reported dropped jobs after the reset.
     - medium
     - The synchronized reset is ORed into every clock gate's enable.
     - bench ``test=core_reset``: no report for a dropped job
   * - R9
     - A 12 um west strip and a 4.6 um gap beside the bytecode column leave
       flops 41 um from a tap.
     - high
     - West strip of at least 16 um, channels closed or at least 14 um, pipe 1's
       bytecode column flush with the east edge, pins facing logic.
     - ``signoff run --early`` on the placed design (taps passed, 47,523 of
       47,523 cells within reach), and the floorplan check (passed, west strip
       17.28 um)
   * - R10
     - The cell limit of 100,000 with the factor of 1.5 admits three times the
       planned size.
     - high
     - No change to the locked value. The size is held by the sizing rule:
       ``THREADS`` is set from the first synthesis.
     - first synthesis: 35,612 cells at 16 threads, 42,903 at 24; ``THREADS``
       set to 24 (run record on the choice of ``THREADS``)
   * - R11
     - The macro-area goal admits fourteen 256x64 macros as well as the planned
       ten.
     - medium
     - The floorplan check requires exactly the ten named instances and no
       256x256.
     - floorplan check on every placed and routed design: ten instances of the
       two kinds, passed on the final pass
   * - R12
     - A 368 x 92 um core at 52% needs 7,774 um2 of cells, more than the planned
       count gives.
     - medium
     - Height from the macros, width from the area, ratio 3.5 to 4.5, and
       ``THREADS`` chosen from the cell area as well.
     - first placement: core 367.2 x 92.3 um, ratio 3.98, 52.1% (run record on
       the choice of ``THREADS``)
   * - R13
     - A 60 ps macro clock lead at SS shrinks to 38 ps at FF, short of the
       macros' 50 ps hold.
     - medium
     - The macro clock leads the flops by at least 75 ps at FF.
     - final pass: every macro leads by at least 79.4 ps at FF, no hold buffer
       on a macro input, hold met at FF (+6.2 ps)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - C1
     - "a?b" on "bccc": the first instruction OPT 'a' hits in no lane, the scan
       moves on by four and misses the match at 0. "a*b" and "a|b" fail alike,
       and the model agreed with the design.
     - high
     - Opcodes with a way forward on a miss use lane 0 alone in multi-lane mode
       and step the restart offset by one.
     - bench ``test=review``: "a?b", "a*b" on "bccc", "a|b" on "ba"
   * - C2
     - Gating ready and valid with an asynchronously asserted reset lets the
       edge land inside the neighbour's setup window, and can clear a macro
       address a cycle before its write enable.
     - high
     - Both reset edges are synchronized. The port flops clear first and the
       logic a cycle later, and on release the logic leaves first.
     - bench assertions on the stated reset latencies
   * - C3
     - A row and a job accepted in the same cycle on one window wait for neither
       (or for each other), so the job sees a mix of old and new bytes.
     - medium
     - The row counts first: the job waits for it.
     - bench ``test=review``: row and job in one cycle
   * - C4
     - x(a|bc) on "xbdxa": capture 0 set in an abandoned attempt survives the
       restart and shows in the match at 3.
     - medium
     - Taking the restart point sets both captures to 1023 (unset).
     - bench ``test=review``: the report's capture 0 is 1023
   * - C5
     - A register port reset clears the address and data that the core is still
       executing, so a bytecode write lands torn or at word 0.
     - high
     - The address and data holding flops have no reset, the core copies them
       when it takes the request, and the register port forwards nothing new
       until the core has finished.
     - bench ``test=reg_reset``: the word is written whole or not at all

Change after release 1.1
------------------------

Release 1.1 asked the level above to hold each reset pin low for four edges of its
clock, because the register port's reset sweep had found that a shorter functional
pulse could let a read that it cut short answer the next read. The block now takes
a pulse of any length, and release 1.2 makes the change as an ECO on release 1.1's
layout.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - E1
     - ``reg_rst_n`` low across one ``reg_clk`` edge while the core finishes a
       read: the host drops ``reg_req`` with the pin, but the port still sets
       ``reg_ack`` on the done level, and the port reset arrives only two edges
       later through the synchronizer. The host's next read, offered at the first
       edge with the pin high, takes that ``reg_ack`` and the cut read's data.
     - high
     - ``reg_ack`` rises on the done level only while the request flop still
       holds ``reg_req``. An abandoned access finishes without an acknowledge,
       and the port reset, which clears the port flops by the third edge after
       the pin falls, covers the rest. One gate in the layout.
     - bench ``test=reset_length``: both reset pins, pulses of 1 to 4 edges, a
       core-side read and write cut at every edge from 0 to 10; fails on release
       1.1's RTL
