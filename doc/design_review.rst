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

Release 2.1: revision register and spare cells
----------------------------------------------

Release 2.1 adds the revision register (the interface specification, section
Revision) and 650 spare cells in 50 clusters (the specification, section Spare
cells and metal-only changes). The change was reviewed on the final layout of
347ca74 by working each case through its netlist, database and timing. The fixes
landed in 431c468 and 4c9d22b, except where the last column says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - V1
     - Bit 2 set to 1 in metal. Its reader ``_046289_`` (AO332) takes the bit on
       C2, and with C2 at the tie-low value the timer treats the arc from C1 as
       blocked, so the path from ``reg_write`` through ``_046285_``,
       ``_046286_`` and C1 to ``reg_rdata[2]`` was never timed or repaired. With
       the bit on its tie-high cell that path misses hold at FF by 289.5 ps.
       Flipped one at a time, bits 0 to 7 miss by 260.4, 286.9, 289.5, 286.8,
       271.2, 0.4, 287.0 and 287.8 ps (0.4 to 51 ps of slack as built), so the
       first increment, 0x01 to 0x02, fails on bits 0 and 1. A cluster has one
       BUFx2, so metal alone cannot add that delay.
     - high
     - Hold repair of the ``reg_clk`` paths runs a second time with every pair
       swapped in the database, and the pairs then go back, so the decode paths
       get their delay for both values (setup through them has over 4 ns to
       spare). The final stage times each bit swapped in turn and fails on a
       negative slack. A hold exception from the handshake inputs to
       ``reg_rdata``, with its reason, would also do. The specification says
       that a revision change is timed like any other change.
     - Fixed as proposed, with all pairs swapped at once (each bit's logic ends
       at its own flop). Final stage: setup and hold with the pairs swapped;
       ``make metal-eco-rehearsal``: revision 2 with no failing end at SS or FF
       (runs/metal-eco-rehearsal.rst).
   * - V2
     - A late fix in the aligner or in pipe 1's scheduler. Four of the six base
       grid points that were dropped lie in the two payload channels, not over a
       macro as the specification says, and the channel points of the top row
       found rows in the north strip instead, so no cluster stands in a channel.
       Of 53,082 cells in the final layout, 7,596 lie more than 30 um from the
       nearest cluster (7,573 of them in the channels), up to 59.8 um
       (``u_pipe0.rd_byte_select[6]``), and 715 of the 4,535 control registers
       lie more than 15 um from one, up to 36.9 um
       (``u_pipe1.next_onehot[14]``). Two wires of 60 um add about 125 ps, twice
       the 60 ps that sets the pitch.
     - medium
     - Clusters in the channels too, outside the halos and pin bands (17.3 um of
       the channel's 25.3 um), at least three to a channel. The placement report
       gives the largest distance from a cell and from a control register to the
       nearest cluster, and the specification quotes those figures.
     - Clusters now stand in the channels (57 clusters). The largest distances
       are not reported by the flow yet, and stay open.
   * - V3
     - The spare check misses the changes it is there for. Its record is
       written at the end of placement, after that stage's own repairs (8,411
       cells resized in this build), while the spare flops are FIRM but not yet
       dont_touch, and the database accepts a new master on a FIRM cell that is
       not dont_touch (it took SDFHx2 for ``spare_c12_flop``). A flop resized
       there becomes the reference. The record holds no nets, and the flop test
       covers only D and a connected clock: a layout with ``spare_c05_flop``'s
       scan enable on its tie net and its clock moved to a ``reg_clk`` leaf
       passed. The revision
       test prints the value and compares it with nothing, so bit 2 swapped
       (0x05) passed, and so did an added load on bit 1's net. The check was
       never recorded failing on a bad input.
     - medium
     - Write the record as soon as the spares and revision cells are placed,
       with the net on every pin, and keep the spare flops dont_touch except
       around the tree build. Compare each flop's scan enable, clock, SI and QN
       with the scan enable port, its clock and the chain file, the revision
       with the RTL's value, and the readers with the synthesized netlist. Add
       the failing runs to the record of own checks.
     - Layouts altered for the review: a gate moved by one site and a flop
       resized give SPARE CHECK FAIL and exit 1 (the resized flop is reported as
       four faults of a gate), the changes above give SPARE CHECK PASS. Fixed
       as proposed, but the readers are compared with the placement record
       rather than the synthesized netlist; runs/own-checks.rst records the
       check failing on bad layouts.
   * - V4
     - Nothing in the flow proves the read logic for the value that a metal
       change selects. A reader that is right only at the built value (C1 of
       ``_046289_`` moved onto the bit's own net) proves equal to the RTL at 0x01
       and passes the spare check, but with bit 2 swapped it differs from the
       RTL at 0x05. In this build the readers are the synthesized cells, but the
       placement repair rebuilt 440 cones and nothing keeps it off them.
     - medium
     - The final stage also proves the netlist with all eight pairs swapped
       against the RTL with the inverted value (0xFE for this release). Each
       bit's cone ends at its own ``reg_rdata`` flop, so the two proofs cover
       every value.
     - ``make equiv-revision`` (part of ``make signoff``). Proofs run for the
       review: bit 2 swapped equals the RTL at 0x05, all pairs swapped equal it
       at 0xFE, the layout as built differs from 0x05, and the altered reader
       fails as above.
   * - V5
     - A spare flop taken for a new state bit. The spare check then fails by
       design (D off the tie net), so the ECO's final stage stops. The flop has
       QN only and no reset or enable, so a bit with the design's synchronous
       reset or a gated clock needs two or three more spare gates and the reset
       net, or it leaves reset unknown. Some QN stitches are long (45.5 um
       on ``spare_c17_flop``, 45.3 um on ``spare_c14_flop``), and a functional
       load shares that wire, about 45 ps of the 60 ps budget at SS. Shift and
       the chain file stay as they are and the load only helps stitch hold, but
       capture takes the new logic, so patterns made on the base no longer
       apply.
     - medium
     - The specification states the rules: an ECO lists the spares it uses and
       the check tests those as listed, a new state bit takes its reset and
       enable from its cluster's gates, and a load on a long stitch goes through
       the cluster's BUFx2. Equivalence, with registers free, then maps the flop
       to the new RTL register.
     - The rules are in the specification. The check does not take a list of
       used spares yet, and no ECO has used a spare flop.
   * - V6
     - The specification says that the spare flops in the west strip alternate
       between ``reg_clk`` and ``clk``. The clock follows the cluster's index
       over the whole block, and the west clusters are c00, c08 and c18, all
       even, so all three flops are on ``reg_clk``. The strip also holds 125
       registers of ``u_reg_core`` on ``clk``, whose nearest ``clk`` spare flop
       is about 40 um away beyond pipe 0's bytecode column.
     - low
     - Alternate by the west clusters' own count.
     - Final layout: chain 7 holds two spare flops of the three in the west
       strip.
   * - V7
     - The interface specification's row for a register access during a core
       reset says that ID and status are answered, and the specification's
       paragraph on a core reset says the same. Neither names the revision
       register, which is answered too. The pitch derivation gives the wire
       resistance as 0.032 ohm per um, where the kit's value is 0.032 kohm per
       um (the 0.0028 L^2 ps term already uses that).
     - low
     - Named in both places and in the integration notes; unit corrected.
     - bench ``test=core_reset`` reads the revision during a core reset and
       right after one (passed)
   * - V8
     - The bench never raises a request for a ``reg_clk`` register while
       ``reg_rst_n`` is low, although the specification says that such a
       request gets no ``reg_ack`` while the pin is low. Only a core-side write
       is tested that way.
     - low
     - Add to ``test=reg_reset`` a revision read raised at every edge of pulses
       of 1 to 6 edges and held. A copy of the bench with that loop gave no
       ``reg_ack`` with the pin low, ``reg_ack`` four edges after the first
       edge with the pin high (later when raised later) and the value 0x01.
     - bench ``test=reg_reset``: ID, status and revision reads raised while the
       pin is low, pulses of 1 to 6 edges (passed; failed on three planted
       faults).

The other cases held. A revision read during a core reset is answered in the
``reg_clk`` domain as usual, and after either reset within the bound (4 edges after
a register port reset, 1 after a core reset, bench ``test=reg_reset``,
``test=core_reset`` and ``test=reset_length`` passed). Each bit has one reader,
the same cell from synthesis to the final layout, with its pair 2.6 to 7.6 um away
and the unread cell next to the read one, so a change moves only the wire end at
the pair. Bits 0 and 3 are read on two pins of one cell, so the change moves the
net's driver rather than a pin. The spare gates, tie nets, revision cells and
their nets are dont_touch, and the cells FIRM, from the moment they are placed.
The database refuses to move a FIRM cell, to change the master of a dont_touch
cell and to connect to a dont_touch net, the repair guards release only the nets
they set, and the ECO stage locks only PLACED cells. The spares did not hurt
routing. A placement of 347ca74 without them had 109 global-route edges over
capacity against 125 with them, and after routing 5 edges against 1 (beside
cluster c36), with no router violation either way.
