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

Release 2.2: counter freeze
---------------------------

The make targets named in this section are those of commit 17a114e, where release
2.2 builds.

Release 2.2 adds the freeze bit, bit 1 of 0x000C, which stops the event counters
(the interface specification, section Counter control), and sets the revision to
0x02. It is a metal-only change on release 2.1's final layout that uses 20 spare
cells in clusters 23, 24, 35 and 36, with the spare flop of cluster 24 as the bit.
The change was reviewed on the specification and RTL patch of c8ea234 and the
layout of a3b64f2 by working each case through the change list, the netlist of the
final layout and its extracted timing. Besides the timing of the new paths at SS and
FF in both modes, two runs were made for the review. A directed simulation forces
one event into each counter bank at every edge from W - 1 to W + 4 of a write to
0x000C, for freeze, unfreeze, 0x3 and 0x1 from both states, and resets the core or
the register port at every edge around that write. It passed on the patched RTL and
on the final netlist, and failed on three planted faults. A SAT proof covered the
read term of 0x000C.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - F1
     - Software written for release 2.1 that clears the counters with any word
       whose bit 1 is set (0xFFFFFFFF, say) now freezes them. Every counter then
       stays 0 until a write with bit 1 at 0 or a core reset. Release 2.1's
       register table gave only bit 0 a meaning and did not ask for the other
       bits to be written 0. Release 2.2's table and the integration notes still
       do not say how bits 31:2 are written, and software cannot tell from the
       revision whether the bit exists, because a new base may number its
       revisions afresh.
     - medium
     - Fixed in the text. The register table marks bits 31:2 of 0x000C reserved,
       written 0 and read 0; the section Counter control and the integration
       notes say that software for release 2.1 must write bit 1 as 0, and that
       writing 0x2 and reading it back tells the releases apart (release 2.1
       reads 0).
     - Directed simulation: a write of 0xFFFFFFFF leaves an event at W + 3
       uncounted and 0x000C reads 0x2, as the text now says.
   * - F2
     - The bench cannot see the edge rule on the pipe counters, which are 12 of
       the 15. An RTL copy in which the pipe 0 bank takes the freeze bit one edge
       late (an event taken at W + 1 of a freeze still counts, one at W + 1 of an
       unfreeze is lost) passes ``test=counter_freeze``, since that run checks
       the engine counters to the edge and the pipe counters only within bounds.
       The same run on a netlist would miss it too, and equivalence compares the
       netlist only with the RTL, so such a fault would reach the layout.
     - medium
     - Fixed by a test. The directed simulation of this review, which forces the
       counter unit's event inputs at W - 1 to W + 4 for each kind of write and
       reads the three banks, is now an own check of release 2.2 (``make
       freeze-edges-2.2``, in ``make own-2.2``) on the patched RTL and on the
       final netlist. It may force nets inside the design, which the sign-off
       bench may not, and names the netlist's nets of release 2.1's layout.
     - ``make freeze-edges-2.2``: passes on the RTL and the final netlist. It
       failed on the late pipe 0 bank (2 cases), on the bit taken from bit 0 of
       the word (38 cases, also through ``make``'s script, exit 1) and on a
       netlist with the pipe 1 OR-AND reading the inverted bit (32 cases).
       ``test=counter_freeze`` passes the first of these.
   * - F3
     - A freeze that the core finishes is acknowledged, and a core reset that
       follows clears the bit. With the reset pin low 7 to 12 ``clk`` edges after
       the launch, the write of 0x2 is acknowledged and 0x000C then reads 0x0.
       Counter reads that the host takes afterwards as a snapshot come from
       counters that restarted at 0 and keep counting. The specification calls
       every set of reads between a freeze and an unfreeze one snapshot.
     - low
     - Fixed in the text: the section Counter control says that a core reset in
       between clears the bit and restarts the counters, and that a read of
       0x000C after the last counter read shows whether the freeze held.
     - Directed simulation: core reset pin low at every edge from 0 to 12 after
       the launch. At 0 to 6 the write is carried out again after the reset and
       reads 0x2. At 7 to 12 it reads 0x0 after the acknowledge.
   * - F4
     - The host raises a write of 0x3, and right after the first ``reg_clk`` edge
       that sees ``reg_req`` it drops the request and lowers ``reg_rst_n``. The
       port still launches at the next edge, because its logic enters reset only
       later, and the core takes the write and carries it out (0x000C then reads
       0x2) with no ``reg_ack``, although the core had not taken the write when
       the pin fell. The row for a register port reset during a write to 0x000C
       speaks only of a write that the core had taken.
     - low
     - Fixed in the text: the row says that such a write may be launched and
       carried out without ``reg_ack``, and that a read of 0x000C shows the bit.
       The design stays as it is.
     - Directed simulation: the pin falls before the first ``reg_clk`` edge that
       sees the request or after one of the next four, from counting and from
       frozen. The write took effect in every case but the first, and no
       ``reg_ack`` rose after the first edge with the pin low.
   * - F5
     - Spares far from their logic. Five nets cross the 31 um between clusters 23
       and 24 (``fz_write``, ``fz_high_zero``, ``fz_addr_low``,
       ``fz_read_load`` and ``fz_read``), and three inputs come from afar:
       ``command_wdata[1]`` (37.6 um), the address inverter ``_046358_``
       (35.2 um) and the core reset or clear (30.8 um to cluster 35). No free
       spare was nearer by more than 1 um. Cluster 23, beside the register core,
       gives 9 of its 11 gates, which leaves an INVx2 and the BUFx2, and the
       nearest free cells of the other kinds lie 38 to 46 um from the joined
       logic. At SS each crossing costs about 20 to 30 ps over a local load (a
       NOR2x1 takes 44.0 to 52.2 ps into 7.1 to 7.9 fF, 25.7 ps into 0.8 fF),
       the read decode crosses twice (about 55 ps), and the freeze
       flop's QN slows from 99.9 to 163.5 ps (2.4 to 11.2 fF), more than the
       60 ps budget alone. The spare-use report gives at most 38.9 ps because it
       takes each spare alone, and its distance column counts old loads of shared
       nets (52.2 um for the AO22 of cluster 23, which joins logic 35.2 um away).
     - low
     - The flop's QN now drives its stitch, its own inverter and the cluster's
       buffer, which drives the three OR-ANDs (change list, two lines more):
       QN's added delay fell from 63.6 to 13.7 ps. The spare-use report now
       measures distance to the pins that the change joins, and each driver's
       added delay against the start layout on the worst path (estimated from
       the added wire only on new nets): at most 42.9 ps for a spare stage (the
       buffer). Every new path keeps over 380 ps of setup slack at SS. The
       plan notes that a change of this size in the register core takes a
       second cluster. The report does not sum the stages of one path.
     - ``make spare-use-2.2``, in ``make own-2.2``. None per whole path.
   * - F6
     - The metal-only stage stops only on the timing with the revision pairs
       swapped (setup at SS, hold at SS and FF). The failing ends of the layout
       as built are printed and never stop it, so a new path that only the built
       revision opens, or a setup miss at FF, passes the stage.
     - low
     - Fixed: the stage also fails on failing ends as built.
     - ``make layout-2.2``; the release's sign-off run checks slack at every
       corner. The stop failed the stage on constraints with 150 ps more setup
       uncertainty on ``clk`` (267 failing ends at SS, exit 1).

The other cases held. The directed simulation found the edge rule of the
specification on all three banks, on the RTL and the final netlist alike: an event
taken at W follows the old bit and one at W + 1 the new one, a clear loses events
up to W + 2, a write of 0x3 leaves every counter 0 and 0x1 while frozen counts
again from W + 3. The OR-AND on each clock gate's enable gives
``rst | clear_q | (~freeze & events)`` with ``net4883`` traced to the core reset or
``clear_q`` and ``net4610`` to the inverted core reset. A core reset during the
write, at any edge, either lets the write be carried out again after the core's hold
or clears the bit after an acknowledged write, and a register port reset leaves the
bit. A freeze cannot meet a counter read in the core. The port carries one access at
a time, the core takes a request only when idle, and after a port reset the port
waits three edges of a low done level, longer than the read's five cycles. A core
reset aborts the read, clears the bit and repeats the read after the hold. In the
read of 0x000C the XOR's inputs are never 1 together. With all 23 register outputs
of the 38-cell cone free, the proof finds no state in which ``_014646_`` and
``fz_read`` are both 1, and without the read condition it finds one.

The freeze flop keeps its place in the chain file (chain 1, the 411th flop of 1,685,
between ``u_loader.rows_open[82]`` and ``u_counters.read_data[22]``), its ungated
``clk`` leaf and its scan enable. The scan shift check (part of ``make own-2.2``)
passes all eight chains on the final netlist. Its stitch is about 11 um, so the
plan's buffer rule for long stitches does not apply, and its reset and hold
multiplexer are gates of its own cluster. It is the ``clk`` spare flop nearest the
register core (30.0 um, the flop of cluster 23 being on ``reg_clk``). Timing of
the new and moved pins against release 2.1, in ps; the review's figures for the
layout of a3b64f2, and the figures of the same script on the layout with the
buffer of finding F5 (release 2.2):

======================================= ========= ============ ==============
end                                     2.1       a3b64f2      release 2.2
======================================= ========= ============ ==============
stitch SI, shift setup at SS            9,829.0   9,746.5      9,810.3
stitch SI, hold at FF                   27.6      57.0         33.6
``read_data[1]`` D, setup at SS         503.1     455.2        455.0
``read_data[1]`` D, hold at FF          46.3      65.1         65.1
clock gate enables, setup at SS         436.6     386.1        385.7
clock gate enables, hold at FF          120.3     130.1        130.3
freeze flop D, setup at SS / hold at FF           612.6 / 77.5 613.4 / 60.9
======================================= ========= ============ ==============

Hold at FF through every input of a used spare is at least 60.9 ps in release 2.2,
in the functional and the shift mode. The freeze flop's QN carries 3.9 to 4.5 fF
(2.4 fF before the change, 11.2 fF without the buffer). The moved revision pins sit
on tie nets and have no path as built, and the stage times them swapped. The final
netlist equals the patched RTL (``make equiv-2.2``).

Release 3.0: clock gating and leakage
-------------------------------------

Release 3.0 folds the counter freeze into the RTL and recovers power. Each macro
takes its clock through a clock gate opened by its chip enable, and each loader and
dispatcher queue slot, report FIFO slot, accept register, pipe report word and
loader window count has a gate opened by its own write (the window counts also by
the core reset). The macros' gates hang on the macro branch of the clock tree, and
a leakage stage after the routed ECO moves cells with 150 ps of setup slack at SS
from LVT to RVT. The change was reviewed on the RTL of 398fffa against release 2.2's
ungated RTL (f24b8df), on the final layout of 398fffa and on the layout rebuilt
after 80e7395, which changed the leakage stage's rule.

Three kinds of run were made for the review. A lockstep simulation runs the 3.0 RTL
and the ungated RTL side by side on the twelve runs of the locked bench (about
668,000 core cycles) and compares, in every cycle in which they are used, the ports,
each fetched instruction and payload, each popped stack entry, each row, job and
report leaving a queue, the accept registers and the window counts. It found no
difference, and it failed on the planted fault of FIFO slot 3 (12 of 12 runs). A
directed run drives the gated bytecode store and stack beside the ungated ones. A
gate-level run shifts random data through the final netlist for 4,000 edges with 20
captures. Timing was read on the extracted parasitics with the functional, shift
and layout constraints. Twenty hand mutants of the gate enables were run on the
bench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - P1
     - The leakage stage of 398fffa guarded only the block's worst setup slack,
       which is a ``scan_en`` path. It moved 31,251 cells and took the functional
       paths under it down to that figure. The enable of pipe 1's bytecode bank 1
       gate fell from 201.3 to 58.3 ps at SS, every gate enable from 121.3 to
       57.0 ps at worst, and the worst data input of the control registers from
       79.3 to 53.2 ps (``u_loader.g_queue[1].g_slot[2].wait_jobs[3]``). Eight
       control registers fell under the 60 ps that the plan allows a spare
       reconnection, so a metal-only fix there would fail setup. Endpoints under
       100 ps rose from 23 to 461.
     - medium
     - Fixed in 80e7395. A path that ends under 100 ps at SS takes back every
       moved cell on it, and the stage fails if one is left (28,413 cells move).
     - Review timing of the layout rebuilt after 80e7395: macro gate enables
       127.7 ps or more, all gate enables 112.3 ps, control registers 78.3 ps with
       none under 60 ps, 25 endpoints under 100 ps, hold 23.9 ps at FF and
       34.7 ps at SS.
   * - P2
     - No check sees a clock gate that never closes. The bench passes 12 of 12
       runs with every macro gate held open (either wrapper), with the window
       gates or the accept gates held open. The planted fault covers only a gate
       held closed, and the gate duty report fails only on missing data. The power
       goal would catch all ten macro gates open (about 55 mW), but not one or two
       of them. Both bytecode bank 1 gates held open add about 4.8 mW of the
       macros' model, which gives about 51.9 mW against the 52.0 mW goal
       (estimates, 2.42 mW a macro at full clock).
     - medium
     - Fixed in 74c3558 as an own check, since the bench is locked: the gate duty
       report (``make power-report``, part of ``make signoff``) takes bounds by
       gate group on the locked workload (bytecode bank 1 at most 0.05, stacks,
       queue and FIFO slots, accept registers, windows, thread contexts and report
       words 0.5, every gate 0.99) and fails on a gate over its bound. A planted
       sign-off fault with a macro gate held open is left for the next release.
     - ``make power-report``; seen failing on the workload's activity with bank
       1's enable set to 1.000 (runs/own-checks.rst). Review mutant runs.
   * - P3
     - The leakage stage moves the ten flops of the five synchronizers
       (``u_core_reset.u_sync``, ``u_reg_reset.u_sync``,
       ``u_reg_core.u_request_sync``, ``u_reg_port.u_done_sync``,
       ``u_reg_port.u_core_reset_sync``) from LVT to RVT under both rules. The
       slower flops resolve less well. The request synchronizer's first stage
       keeps 894.7 ps instead of 943.7 ps at SS, and the core reset synchronizer
       932.8 ps instead of 964.2 ps. The functional mode bounds ``reg_rst_n`` to
       one core period, but the layout constraints time that pin against the
       10 ns ``reg_clk``, so the stage cannot see this bound. The first stage's
       setup rises from 4.2 to 6.2 ps and the bound's slack falls from 62.0 to
       60.4 ps. No MTBF figure was computed. The resolution time left is still
       close to a full period.
     - low
     - Fixed in 74c3558 and 13d81cc: the stage keeps each synchronizer's first
       flop (``*sync.stage[0]*``, five) at LVT, and fails if none matches. Keeping
       the second flops too left 18.7 ps of hold at FF at sign-off from the
       register port reset synchronizer's second flop, under the 20 ps margin, so
       those may move. The functional mode's bounds on the reset pins are still
       not timed in the stage; the loads' effect on them (1.6 ps) stays.
     - Leakage stage report (``synchronizer flops 5 first stages kept``); review timing of
       both final layouts in the functional mode.
   * - P4
     - The payload bank gates hardly ever close. In ``test=workload`` their duty is
       0.979 (pipe 0) and 0.972 (pipe 1), because every issue reads both banks.
       Only bytes o to o+6 are used, and they lie in one bank whenever offset
       bits 3:0 are 9 or less. That holds for 102,312 of the workload's 161,311
       reads (63 %). If only the needed bank were opened, the macros' model would
       save about 2.7 mW (estimate, 2.69 pJ a cycle for each macro).
     - low
     - None for this release, which meets its goal at 47.13 mW. Proposed for the
       next one: a bank read enable from ``ad_valid`` and
       ``ad_offset[4:0]``, since the payload gate enables keep 128.8 ps at SS.
     - Review lockstep run (duty and read counts). None yet for the change.
   * - P5
     - Two new cases have no test. The bench never places a bytecode write next
       to a fetch from the same bank (0 times in 12 runs). The interface
       specification, section Requests that meet, lets software write one program
       while others run. Nothing checks on a netlist that every gate runs in
       shift and that no macro is enabled in shift either. Equivalence holds
       ``scan_en`` at 0, the scan shift check passes through no macro gate, and
       the sign-off mutant of a gate's test enable was judged equivalent.
     - low
     - Both cases hold (see below). Proposed for the next release: a bench run
       that writes words of bank 1 while threads fetch from it, and gate pulse and
       macro enable counts in the scan shift check.
     - Review directed store run, which passes and fails when the gate ignores
       writes. Review gate-level shift run, which passes and fails with one gate's
       ``SE`` forced low and one macro's ``ce_in`` forced high.
   * - P6
     - The specification of 80e7395 still lists the clock gates as one per thread
       context and one per counter bank (section Clocks, resets and modes). It
       describes neither the new gates nor the leakage stage. It gives the macros'
       lead at SS as 150 to 175 ps (section Timing budget), but the layout gives
       133.6 ps at least (``u_pipe0.u_payload.u_bank_lo``, mean 154.6 ps). The
       integration notes promise a lead of at least 86.9 ps at FF, and the layout
       gives 83.5 ps, which still covers the 75 ps that the macros need. The text
       being drafted describes the leakage stage's first rule.
     - low
     - Fixed in the text of release 3.0: the gates by group, the macros' gates in
       shift and capture, the stage's rule of 80e7395 and the lead figures of 3.0
       (plan, sections Clocks, resets and modes, Clock gating and leakage and
       Timing budget; integration notes).
     - None (document).

The other cases held. The pipe writes a bytecode word in the AD slot that follows a
skipped issue, so a fetch can come at the next edge. The gate's enable is the bank's
chip enable itself, so it opens at both edges. In the directed run, bank 1's gate
opened twice for a write and the fetch after it, bank 0's stayed closed, and the
fetch returned the new word. 200,000 random accesses then matched the ungated
store.

One thread cannot push and pop on consecutive cycles, because its next issue comes
seven cycles later. Other threads push and pop back to back 2,446 times in the
workload, and every popped entry matched. A push and a pop of one entry on
consecutive edges returned the pushed entry with the stack gate open at both edges.

A row write and a compare read cannot meet in one cycle. The write takes the AD slot
after an issue was skipped, so ``ad_valid`` is 0 then. The runs saw 0 such cycles,
as in release 2.2.

A queue slot is written as it is read only when the queue is empty (head equal to
tail). That happened 426, 900 and 886 times in the workload for the loader, the
dispatcher and the FIFO, and nothing reads the slot while the queue is empty. A
full loader or dispatcher queue takes no write, because ready keeps at most two
entries at any push, and the FIFO refuses a report when it is full. The FIFO's
output register still loads a stale slot while ``mr_valid`` is low, as before.

The window count gates take the core reset. In ``test=core_reset`` and
``test=reset_length``, 165 and 877 counts were nonzero when the reset began, and all
were 0 after it. Without ``rst`` in the enable, three runs fail. The registers
without reset are not read until written, and the four-state check passes on the
RTL and on the final netlist.

In shift, all 117 gates of the final netlist ran on 4,000 of 4,000 edges, and no
macro was enabled. In capture the gates follow their enables. A capture can still
write a macro (once in 20 captures), as in release 2.2, since the chip enables are
held off in shift only, so test patterns treat the macros as unknown.

The macro gate enables come from registers (``ad_valid``, ``ad_pc``, ``bubble_q``,
``bc_valid``, the NX stage and the loader's queue head) through a few gates. A
skipped issue simply leaves ``ad_valid`` at 0, because nothing is predicted. Their
worst setup is 127.7 ps at SS (pipe 0's stack, from ``nx_hit``), and their hold at FF
is 202.5 ps or more. The worst hold at FF into a macro pin is 74.1 ps
(``command_wdata[28]`` into ``wd_in[60]`` of pipe 0's bytecode bank 0). The final
netlist was proved equal to the RTL, and its 117 ICGx2 cells match the RTL's gates
(48 contexts, 3 counter banks, 10 macros, 2 accept registers, 12 queue slots, 8 FIFO
slots, 2 report words, 32 windows).

Timing in ps, at SS for setup and at the named corner for hold, with the layout
constraints unless stated:

========================================== ============ ============ ============
end                                        before stage 398fffa      80e7395
========================================== ============ ============ ============
macro gate enables, setup                  125.9        58.3         127.7
all gate enables, setup                    121.3        57.0         112.3
all gate enables, hold at FF               64.6         70.0         70.0
control registers' data inputs, setup      79.3         53.2         78.3
endpoints under 100 ps                     23           461          25
``reg_rst_n`` bound, functional mode       62.0         60.4         60.4
request synchronizer stage 0 to 1          943.7        894.7        894.7
hold at FF, worst                          24.1         23.9         23.9
hold at FF into a macro pin                68.8         74.1         74.1
macro lead, least at SS / FF               133.6 / 83.5 133.6 / 83.5 133.6 / 83.5
========================================== ============ ============ ============

Hand mutants of the new enables on the locked bench (runs that fail, of 12):

=================================================================== =========
mutant                                                              runs
=================================================================== =========
window gate without ``rst``                                         3
window gate without ``job_added``, ``row_added``                    6, 8
window gate without ``job_retired``, ``row_written``                11, 11
loader slot gate on any push of its pipe                            12
dispatcher slot gate on any push of its pipe                        8
FIFO slot gate on any push                                          5
report word gate on ``next_valid`` alone, or held open              4, 4
macro gate closed on writes (either wrapper), stack gate on push    12, 12
macro gates held open (either wrapper)                              0
window gates or accept gates held open                              0
accept gates on ``pl_valid`` or ``jd_valid`` alone                  0
macro gates' test enable held at 0                                  0
=================================================================== =========

The accept gates that open on valid alone change no value that is used, since an
accept register is read only in the cycle after its transfer. The gates held open
change power alone (finding P2). The macro gates' test enable matters only in shift,
which the bench does not run (finding P5).

Release 3.1: payload reads by bank and the clock tree
-----------------------------------------------------

Release 3.1 reads only the payload bank or banks that hold the bytes of a compare
(a compare at offset ``o`` reads the bank of the half that holds ``o``, and the
other bank too when ``o[3:0]`` is 10 or more; a row write opens both; revision
0x04), and rebuilds the core clock tree (the macros' gates ICGx8DC at their pins, a
hand-built macro branch, the register-tree gates at the centre of their flops; see
the section Clock tree of the gated design of the specification).

The change was reviewed by a reviewer with no part in it, on the RTL of a8e1785 and
on a final layout of the run that split the wide gated subtrees at 60 um (run a8 of
the clock tree record); the release builds with no split, and the findings below
give the released layout's figures where they differ. A unit run drove one payload
buffer through every offset of every window, after a read of another window that
loads both banks, and checked the enables, both addresses and every byte that a
compare takes (8,192 reads); it failed on both planted faults of the release. The
directed payload run passed on the RTL, the synthesized netlist and the final
netlist. A gate-level run shifted 2,000 edges through the final netlist with a row
offered and counted the payload macros' clock edges and chip enables.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - G1
     - With the wide gated subtrees split, the final netlist could not be proved
       equal to the RTL: the equivalence check found no partner for the 325 gate
       copies and ended inconclusive (462 registers unpaired). With every copy
       removed and its output tied to its original's it proved equivalent, and
       every copy's clock, enable and test enable traced to its original's drivers.
     - high
     - Fixed for the release by building with no split (which the clock power asks
       too). The split stays off until the proof pairs copies with their gate.
     - ``make equiv-final`` on the released layout: equivalent.
   * - G2
     - Payload gate enables under 100 ps at SS: 91.5 and 98.4 ps on the reviewed
       layout, 88.6 ps (pipe 0, high bank) and 100.4 to 107.3 ps on the released
       one, against 128.8 ps in release 3.0. The worst path is the row write term
       of the chip enable (the loader's queue head through ``wr_valid``); the read
       term, formed from ``ad_offset`` and ``ad_valid``, keeps 213.9 to 258.1 ps
       on the released layout. The macros' gates take their clock early on the
       fast branch, and ICGx8DC asks 85 to 96 ps of setup where ICGx2 and ICGx5
       ask about 48.
     - medium
     - Open for the write term. A build with ICGx5 at the macros (run e7 of the
       clock tree record) kept 103.0 to 165.3 ps on the payload gates but read
       9.44 mW outside the macros, over that goal; not released.
     - Review timing run; none in the project's checks yet.
   * - G3
     - Routed skew at the registers over the 20.2 ps goal: 24.3 / 22.7 ps (SS /
       FF) on the reviewed layout, 24.0 / 28.0 ps on the released one (29.7 ps by
       the sign-off command), after the ECO stage's clock balance. Routing
       moved the gates' clock arrivals by -5.5 to +12.5 ps against the tree stage.
     - medium
     - Open, with its attempts (run record of the clock tree). The own bound lists
       both corners as misses and the sign-off goal ``clock_skew_ns`` stands in
       signoff/pending, so both say the same.
     - ``make clock-bounds-final``, ``make clock-groups-final``, the sign-off goal.
   * - G4
     - 3,333 hold cells on the reviewed layout, over the bound of 3,276.
     - medium
     - Fixed in the released layout: 3,246 hold cells.
     - ``make hold-report-final``.
   * - G5
     - The clock report of the tree stage reads placement estimates without the
       extraction rules that the stage now uses: 32.0 / 25.0 ps of skew on the
       stage's database where the stage gives 14.6 / 15.6 ps (14.3 / 15.5 with the
       rules read).
     - low
     - Fixed: both reports read the rules for a database without wires (18.4 /
       19.5 ps on the released tree stage, which noted 17.8 / 19.3).
     - ``make clock-groups-final`` on the tree stage.
   * - G6
     - The bounds of the new checks (skew 20.2 ps, insertion 347.3 ps, port skew
       10.7 ps, 3,276 hold cells, payload gate duty) were not given in the
       specification.
     - low
     - Fixed: the section Clock tree of the gated design gives the targets and where
       each comes from.
     - None (document).
   * - G7
     - The specification named only ``ad_offset`` and ``ad_valid`` for the payload
       enables, left out the row write term, and did not say what a closed bank
       holds after a row write, or which row a compare near the window's end reads.
     - low
     - Fixed in the specification's paragraph on payload reads.
     - Unit run, directed payload run.
   * - G8
     - With the split, 87 of 432 register-tree gates still drove flops over more
       than 60 um (a part under 16 flops is not halved), and 123 copies stood more
       than 50 um from their enable's driver (enable setup kept 104.4 ps or more).
     - low
     - No split in the release; the reach rule is recorded for a later split.
     - Review netlist trace of every copy.
   * - G9
     - The payload banks' duty bound of 0.85 admits a bank open far more often than
       the change intends (about 0.67 expected).
     - low
     - Bound set from the release's measured duties (``GATE_DUTY_BOUNDS``).
     - ``make power-report``.

The other cases held. A compare at ``o[3:0]`` of 9 reads one bank, and one at 10
reads both. In the low half of row ``r`` both banks address row ``r``; in the high
half the high bank reads row ``r`` and the low bank row ``r+1``, which wraps to row
0 of the same window in row 15. The unit run found no wrong enable, address or byte
at any of the 512 offsets of the 16 windows (5,120 reads of one bank and 3,072 of
both). The held bench fails on the sign-off fault but passes ``test=workload`` and
``test=smoke`` with a spill that starts at 11, so the directed payload run is the
test of that boundary. A row write and a compare read cannot meet in one cycle (the
write takes the AD slot after a skipped issue, so ``ad_valid`` is 0), nor on one
window in consecutive cycles (a row waits for the jobs accepted before it and a job
for its rows); in the directed run a compare followed a row write of another window
on the next edge 158 times, 99 of them with one bank, and every byte matched. A bank
left closed for 5,000 cycles kept its output and took no clock edge, and the read
after it was correct. In shift every payload macro took all 2,000 edges with its chip
enable at 0 (the run fails with one chip enable forced to 1), and the scan shift run
passes on all eight chains. The macros lead the registers by at least 90.5 ps at FF
on the released layout, and hold into a macro pin at FF is 81.8 ps or more on the
reviewed one, none of the 996 pins under 20 ps.

