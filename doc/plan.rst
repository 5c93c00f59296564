rxe specification
=================

rxe is a backtracking regular-expression engine for deep packet inspection. Eight
copies sit on a 400G SmartNIC, where a prefilter flags candidate flows and each
engine confirms them against compiled rules. The block is one flat ASAP7 macro
clocked from the packet buffer's read clock, with ten single-port SRAMs. It comes in
two speed grades of the same design and outline: 800 MHz, and 900 MHz for line
cards whose packet buffer read port runs faster.

A job names a payload window and a program. The payload loader writes 256-bit rows
into the pipe that owns the window, the job dispatcher starts the job on a free
thread of that pipe, and the thread runs the program until it matches, exhausts
its choice points or hits a limit. Every job ends with exactly one 64-bit match
report.

The instruction set follows "Regular Expression Matching Processor Architecture
Supporting Character Class Matching" (Yun, Journal of KIISE, 2015), Sections 3.1
to 3.3. We widen it to a 64-bit word and replace its call and return scheme by
backtracking over a stack of choice points.

Units
-----

============================ ======= ==================================================
module                       count   contents
============================ ======= ==================================================
``rxe``                      1       port registers, reset synchronizers, unit wiring
``rxe_pipe``                 2       scheduler, context file, fetch, align, compare,
                                     next state, stack control
``rxe_payload_buffer``       2       two 256x128 macros, one read and one write port
``rxe_bytecode_store``       2       two 256x64 macros, 512 words
``rxe_backtrack_stack``      2       one 256x64 macro
``rxe_payload_loader``       1       ``pl_`` port, row queue, window row and job counts
``rxe_job_dispatch``         1       ``jd_`` port, descriptor queue, free-thread search
``rxe_report_queue``         1       merge of both pipes, 8-entry FIFO, ``mr_`` port
``rxe_reg_port``             1       ``reg_clk`` side of the register port
``rxe_reg_core``             1       core side of the register port, bytecode writes
``rxe_counters``             1       32-bit event counters
============================ ======= ==================================================

SRAMs, clock gates and synchronizers sit behind the wrappers ``rxe_sram_256x64``,
``rxe_sram_256x128``, ``rxe_clock_gate``, ``rxe_sync`` and ``rxe_reset_sync``.
The top parameter ``THREADS`` sets the thread contexts per pipe (planned 16, chosen 24,
accepted 12 to 24).

Instruction word
----------------

An instruction is 64 bits. Operand character ``c0`` sits in the lowest byte, so the
operand lines up with the payload, whose byte 0 is bit 7:0 of a row.

======== ========== ===================================================================
bits     field      meaning
======== ========== ===================================================================
63:60    ``op``     opcode, table below
59       ``C``      class flag (reference Table 1)
58       ``N``      negate flag (reference Table 1)
57:55    ``len``    operand characters, 0 to 4 (5 to 7 act as 4)
54       ``P``      E_REP only: push the loop exit before branching back
53       ``K0``     on success, capture 0 takes the offset before the instruction
52       ``K1``     on success, capture 1 takes the offset after the instruction
51:42    ``tgt``    signed relative branch target, in words from this instruction
51:38    ``pid``    MATCH only: pattern ID, 14 bits (overlaps ``tgt``); bits 41:38 of
                    any other instruction are ignored
37:32    ``-``      reserved, written 0 and ignored
31:0     ``chars``  ``c0`` in 7:0, ``c1`` in 15:8, ``c2`` in 23:16, ``c3`` in 31:24
======== ========== ===================================================================

==== ========= =====================================================================
op   mnemonic  use
==== ========= =====================================================================
0    CMP       compare
1    STAR      short ``x*``
2    STARX     head of a long ``(...)*``; ``tgt`` is the loop exit
3    PLUSX     head of a long ``(...)+``
4    OPT       short ``x?``
5    OPTX      head of a long ``(...)?``; ``tgt`` is the block's end
6    ORS       start of an OR block (no compare)
7    OR        short alternative; ``tgt`` is the block's exit
8    ORX       head of a long alternative; ``tgt`` is the next alternative
9    E_REP     tail of a loop body; ``tgt`` is the loop head
10   E_OR      tail of an alternative; ``tgt`` is the block's exit
11   MATCH     compare, then report a match with ``pid``
12   CMPR      compare against a range
13   ORR       short alternative against a range; ``tgt`` is the block's exit
14   --        reserved, acts as a compare that never matches
15   --        reserved, acts as a compare that never matches
==== ========= =====================================================================

Compare
~~~~~~~

Every instruction but ORS compares its operand with the payload at the thread's
offset ``o``, within the job's length ``L``, and yields *hit* or *miss* and a
consumed byte count.

============================ ================================================= ==========
form                         hit when                                          consumed
============================ ================================================= ==========
string (C=0, N=0)            bytes ``o`` to ``o+len-1`` equal ``c0`` to         ``len``
                             ``c(len-1)`` and ``o+len <= L``
class (C=1)                  ``o < L`` and byte ``o`` is in the set, or with    1
                             N=1 is not in it
look-ahead class (C=0, N=1)  as class with N=1                                 0
============================ ================================================= ==========

The set of a class is ``c0`` to ``c(len-1)``. For CMPR and ORR the set is the
range ``c0`` to ``c1`` inclusive, whatever ``len`` is, plus ``c2`` when ``len`` is 3
or more, and CMPR or ORR with C=0 and N=0 acts as a class with N=0. A class with
``len`` 0 has an empty set. A string of length 0 always hits and consumes nothing.
ORS does not compare and always hits.

Next state
~~~~~~~~~~

``e`` is the offset before the instruction and ``e'`` is ``e`` plus the consumed
count. A *push* stores the choice point (pc, offset, capture 0, capture 1) on the
thread's stack, with the captures that go with its offset: those from before this
instruction for a push of ``e``, and those after it for E_REP's push of ``e'``.
*Fail* is defined under Backtracking.

========= ======================================== ====================================
op        hit                                      miss
========= ======================================== ====================================
CMP       pc+1, offset ``e'``                      fail
CMPR      pc+1, offset ``e'``                      fail
STAR      push (pc+1, ``e``); pc stays, ``e'``     pc+1, offset ``e``
OPT       push (pc+1, ``e``); pc+1, ``e'``         pc+1, offset ``e``
STARX     push (pc+tgt, ``e``); pc+1, ``e'``       pc+tgt, offset ``e``
OPTX      push (pc+tgt, ``e``); pc+1, ``e'``       pc+tgt, offset ``e``
PLUSX     pc+1, ``e'``                             fail
ORS       pc+1, offset ``e``                       (never misses)
OR, ORR   push (pc+1, ``e``); pc+tgt, ``e'``       pc+1, offset ``e``
ORX       push (pc+tgt, ``e``); pc+1, ``e'``       pc+tgt, offset ``e``
E_REP     if P, push (pc+1, ``e'``); pc+tgt,       fail
          ``e'``
E_OR      pc+tgt, ``e'``                           fail
MATCH     retire with status match, end ``e'``     fail
========= ======================================== ====================================

Two rules keep repetition finite. STAR whose operand consumes nothing acts as
OPT, and a STAR hit that would push while the thread's stack is full retires the
job with status overflow, as does any other push into a full stack. On a hit,
``K0`` sets capture 0 to ``e`` and ``K1`` sets capture 1 to ``e'``. A branch
target and pc + 1 are taken modulo 512, so word 511 is followed by word 0.

A long ``(...)*`` is STARX, the body, then E_REP with P=0 branching back to the
STARX. A long ``(...)+`` is PLUSX, the body, then E_REP with P=1 branching back to
the PLUSX. STARX pushes the exit at every entry, so its E_REP must not. An OR
block is ORS followed by alternatives. Each alternative is one OR or ORR, or an
ORX, its body and an E_OR; the last is a plain body ending in E_OR. A hit
alternative pushes the start of the next one, so that a later failure tries it.

Departures from the reference, with their reasons:

* The word is 64 bits, so each instruction carries its own 10-bit target. OR,
  ORR and E_OR carry the block's exit, and ORS saves nothing, so nested OR blocks
  need no saved register.
* ``len`` counts 0 to 4 characters in place of the reference's size minus one, so
  MATCH, STAR loops and ORS can have an empty operand.
* E_REP carries its loop head as a target and a P flag, in place of the
  reference's loop address register.
* Backtracking pushes choice points where the reference moves on, so that a
  later failure tries the other branches, as a backtracking matcher must.
* MATCH takes up to four characters, and its pattern ID sits in the target field.
* Captures are new: two bits mark the instructions that record them.

Jobs
----

Descriptor
~~~~~~~~~~

=========== ======== ==============================================================
``jd_data`` field    meaning
=========== ======== ==============================================================
63:56       job ID   returned in the report
55:51       window   bit 4 selects the pipe, bits 3:0 the window within it
50:42       pc       first instruction
41:33       start    first offset (0 to 511)
32:23       length   ``L``, bytes 0 to ``L-1`` of the window belong to the job
                     (1 to 512; 0 means no bytes; 513 to 1023 act as 512)
22:7        budget   issues allowed (0 retires the job as aborted at its first issue)
6:0         --       reserved, ignored
=========== ======== ==============================================================

Multi-lane start
~~~~~~~~~~~~~~~~

A thread starts in multi-lane mode at the descriptor's start offset ``o``. The
first instruction is compared in four lanes, at ``o``, ``o+1``, ``o+2`` and
``o+3``, each by the rules above. The lowest lane ``k`` that hits wins: the
restart offset becomes ``o+k+1``, multi-lane mode ends, and the instruction takes
its hit action at offset ``o+k``. When no lane hits, the offset becomes ``o+4``
and the instruction issues again. A multi-lane issue with ``o >= L`` is a failed
compare for every opcode, ORS and empty strings included.

The opcodes STAR, OPT, STARX, OPTX, ORS, OR, ORR and ORX have a way forward on a
miss, and a program may match an empty string there. For these the multi-lane
issue uses lane 0 alone whenever ``o < L``: the restart offset becomes ``o+1``,
multi-lane mode ends, and the instruction takes its hit or miss action at ``o``.
So ``a?b`` on ``bccc`` matches from 0 to 1, and ``a|b`` on ``ba`` matches at 0.

Backtracking
~~~~~~~~~~~~

A *fail* takes the newest choice point off the thread's stack and continues from
its pc, offset and captures in single-lane mode. With an empty stack, a thread in
single-lane mode takes its restart point: pc returns to the descriptor's pc, the
offset to the restart offset, both captures to 1023 (unset), and multi-lane mode
starts again. A thread already in multi-lane mode has no restart point, so the job
retires with status no match. A scan that reaches the end of the job's bytes
without a lane hitting therefore retires as no match, after about ``L/4`` issues.

Each thread has ``D`` stack entries, where ``D`` is 256/``THREADS`` rounded down
to a power of two (16 for 12 to 16 threads, 8 for 17 to 24). A push into a full
stack retires the job with status overflow.

Each issue counts against the budget. An issue that finds the budget used up
retires the job with status aborted, without executing the instruction. That issue
still counts as an instruction issued. The
budget and the stack depth bound the time that a job holds its window and thread.

Report
~~~~~~

=========== ========= =============================================================
``mr_data`` field     meaning
=========== ========= =============================================================
63:56       job ID    from the descriptor
55:54       status    0 match, 1 no match, 2 overflow, 3 aborted
53:40       pattern   MATCH's ``pid``
39:31       start     restart offset minus one: where the winning lane started
30:21       end       offset after the MATCH, exclusive
20:11       capture 0 1023 when unset
10:1        capture 1 1023 when unset
0           --        0
=========== ========= =============================================================

For a status other than match, bits 53:1 are zero. Reports of different jobs come
in any order.

Example. Program ``CMP "ab"`` (len 2), ``MATCH "c"`` with ``pid`` 7, on payload
``xxabcx`` with start 0 and length 6. Lanes at 0 to 3 compare ``ab``; lane 2 hits,
so the restart offset is 3 and the offset 4. MATCH hits ``c`` at 4 and the report
gives status match, pattern 7, start 2, end 5, captures 1023.

Execution pipe
--------------

Each pipe holds ``THREADS`` contexts in flops. A context holds the state (free,
running, reporting), the pc, offset, restart offset,
multi-lane bit, two captures, stack depth, job ID, window, length, first pc and
remaining budget. A round-robin scheduler issues one running thread per cycle, and
a thread has at most one instruction in flight, so the pipe needs no bypass.

===== ====== ==========================================================================
stage cycle  work
===== ====== ==========================================================================
IS    t      round-robin pick, context read
AD    t+1    bytecode and payload addresses to the macros
RD    t+2    macro outputs, seven bytes aligned out of 32, decode
CM    t+3    comparators: four lanes of string, class and range compares
NX    t+4    next pc, offset and captures; stack push or pop address and data
SP    t+5    popped choice point returns from the stack macro
WB    t+6    context written, thread ready
===== ====== ==========================================================================

The thread can issue again at t+7, with or without a pop, so seven ready threads
keep a pipe at one instruction per cycle and a thread reissues within 7 cycles
when no other thread contends.

The payload buffer is read as 32 contiguous bytes starting at the 16-byte boundary
at or below the offset. The low bank holds bytes 0 to 15 of each row and the high
bank bytes 16 to 31. When the offset lies in the upper half of a row, the low bank
reads the next row. Bytes ``o`` to ``o+6`` then always lie inside the 32 bytes read,
so no compare needs a second access.

From release 3.1 a compare read enables only the bank or banks that hold bytes ``o``
to ``o+6``. With ``o[4]`` the half of the row that holds the offset, that half's
bank is read; the other bank is read too when ``o[3:0]`` is 10 or more, since the
six bytes beyond then cross the 16-byte boundary (into the high half of the same
row, or from the high half into the next row's low half). So a compare at
``o[3:0]`` of 0 to 9 reads one bank and one at 10 to 15 reads both. A row write
enables both banks. The read term of a bank's enable comes from ``ad_offset`` and
``ad_valid``, the registers that form the read address, through three gates; the
write term is the row write of that cycle (``bubble_q`` and the loader's row
valid), which is the later of the two. A bank that is not read keeps its last
output, and no byte of the compare is taken from it; after a row write both banks
hold the content of the written address from before the write. A compare near the
end of a window (``o`` of 506 or more) reads row 0 of the same window for the bytes
past the window, which the length check keeps out of any match.

Writes. A payload row or a bytecode word is written in the AD cycle that follows an
IS cycle in which the pipe issued nothing. A pending write makes the scheduler skip
one issue, so a write waits at most one cycle for its slot. One bubble serves a
pending row and a pending bytecode word together, since they use different macros.
The scheduler never skips two cycles in a row, so back-to-back writes go in at one
every two cycles and threads keep at least half the slots. Every skipped slot
counts as a write bubble, whether or not a thread was ready.

A job is loaded into the lowest-numbered free thread, which can issue in the
cycle after the load. A retiring thread offers its report three cycles after WB at
the earliest, and waiting reports of one pipe are offered in round-robin order.

Retirement. A retiring thread holds its report until the report queue takes it,
and is not issued meanwhile. Its context is then free for the next job.

Memories
--------

=================== ====================================== ===========================================================
logical (per pipe)  macros                                 organization
=================== ====================================== ===========================================================
payload, 256 x 256  ``u_bank_lo``, ``u_bank_hi``:          window ``w``, row ``r`` at address ``16w+r``; bytes 0 to 15
                    fakeram_256x128                        in the low bank, 16 to 31 in the high bank
bytecode, 512 x 64  ``u_bank0``, ``u_bank1``:              word ``n`` in bank ``n[8]`` at address ``n[7:0]``
                    fakeram_256x64
stack, 256 x 64     ``u_bank``: fakeram_256x64             thread ``t`` owns entries ``tD`` to ``tD+D-1``
=================== ====================================== ===========================================================

Every macro has one cycle of read latency. A stack entry holds pc in bits 8:0,
offset in 18:9, capture 0 in 28:19 and capture 1 in 38:29. The full instance names
are ``u_pipeN.u_payload.u_bank_lo.u_ram``, ``u_pipeN.u_payload.u_bank_hi.u_ram``,
``u_pipeN.u_bytecode.u_bank0.u_ram``, ``u_pipeN.u_bytecode.u_bank1.u_ram`` and
``u_pipeN.u_stack.u_bank.u_ram`` for N of 0 and 1: four fakeram_256x128 and six
fakeram_256x64, and no other macro. The withdrawn 256x256 macro is deleted from the
build's copy of the platform, so no step can instance it.

From release 3.0 each macro takes its clock through a clock gate of its own
(``u_gate`` in its wrapper), opened by the macro's chip enable: a bytecode bank
when a fetch selects it or the register port writes it, a stack on a push or a
pop, a payload bank on a row write or a compare read. The chip enables are formed
from registers of the stage before (``ad_valid``, ``ad_pc``, ``bubble_q``, the NX
stage's registers) through a few gates, so the enable lies on no fetch, stack or
compare loop and needs no earlier copy. A macro's output register loads only on an
access, with the gate as with the chip enable, so no logic sees a different value
in a cycle the macro was not read. ``scan_en`` opens every gate, and the chip
enables stay held off while it is 1.

Rows and jobs on one window
---------------------------

Payload rows arrive on ``pl_`` with a window (``pl_window``, bit 4 selects the pipe)
and a row number (``pl_row``). The loader keeps two counts for each of the 32
windows: jobs accepted and jobs retired. Each queued row records the window's
accepted count when it is accepted, and is written only once the retired count
has reached it. Each queued job records how many rows of its window had been
accepted, and starts only once that many have been written. A row and a job
accepted in the same cycle count the row first: the job waits for that row, and
the row does not wait for that job.

A job therefore sees exactly the rows accepted ahead of it (and with it), and never
a later packet's rows. Rows and jobs of each pipe are each kept in order of
acceptance, and each waits only for items accepted before it, so they never wait
for each other in a cycle. The budget and the stack depth bound each job, so every row is written in
the end.

Clocks, resets and modes
------------------------

==================== ========= ======= =====================================================
clock                period    domain  contents
==================== ========= ======= =====================================================
``clk``              1.25 ns,  core    everything but the register port's outer side
                     or 1.111
                     ns
``reg_clk``          10 ns     reg     ``rxe_reg_port``: handshake, status, holding regs
==================== ========= ======= =====================================================

The two clocks are asynchronous. The crossings are the request and acknowledge
synchronizers of the register port, the address, write data and read data held
stable by that handshake, the core's reset state synchronized into ``reg_clk``, and
each reset pin into its own domain. Each crossing, and each reset pin into its first
stage, is bounded at one core period of the grade, without clock latency. The
receiving side acts on a level at least two of its own periods after sampling it,
so the words beside the level keep at least a period to spare. Hold repair for the
``reg_clk`` paths, with their 300 ps of uncertainty, is kept off the gates and nets
that a crossing shares with them.

Resets. ``rst_n`` and ``reg_rst_n`` each pass through a two-stage synchronizer in
their own domain, so a reset takes effect two to three edges after its pin changes,
in both directions. Every other flop has a synchronous reset or none, so every flop
but the synchronizers can be a scan flop. In each domain the synchronized reset
first clears the port flops (``pl_ready``, ``jd_ready``, ``mr_valid``, ``reg_ack``),
and one cycle later the logic behind them. On release the logic leaves reset first
and the port flops one cycle later. So no port offers or accepts a transfer while
the logic behind it is in reset, and no output changes asynchronously. A pin that
is low across a single edge already gives each part at least one edge of reset,
with the port flops covering the logic, so a pulse of any length is taken whole.
The one case that this order left open was a register access that the reset
abandons: ``reg_ack`` rises on the core's done level only while the request flop
still holds ``reg_req``, so an abandoned access finishes without an acknowledge
and cannot answer the host's next request.

A core reset alone drops the queued rows and jobs, running threads and waiting
reports, without reports. The interface specification, Resets, lists what it clears
and keeps. The register port meanwhile keeps ``reg_ack`` low for core-side addresses
and forwards nothing, while the ID, status and revision registers, which live in the
``reg_clk`` domain, stay readable. A register
port reset alone leaves the core running. A request that the core has already
taken completes there with the address and data it took, and the register port
forwards nothing new until the core has finished it.

The synchronized reset is ORed into the enable of every clock gate in front of
registers with a reset (thread contexts, counters, the loader's window counts), so
gated registers see it. Storage without a reset (queue and FIFO slots, accept
registers, report words) and the macros hold nothing that a reset must clear, and
their gates open on a write or an access alone.

Modes. ``func`` is normal operation. In ``shift`` ``test_mode`` is 1 and both
clocks run at 10 ns. ``scan_en`` is 1 while the chains shift and 0 for a capture,
and the mode times it from its port with the same 4 ns budget as the other inputs,
into both clocks' flops. In ``test_mode`` the synchronized resets follow
their pins directly, and the SRAM chip enables are held off while ``scan_en`` is 1.
Eight chains are stitched along the clock trees once they are built: chain 7
holds the ``reg_clk`` domain and chains 0 to 6 the core in seven equal pieces, so
no chain changes clock, and no chain ends on a synchronizer's first stage.
Consecutive flops of a chain share their clock buffer or gate wherever they can,
and the scan flops are RVT, so that a stitch, which has no logic, nearly always
meets the hold margin without a delay cell. The clock gates are ICG cells with
their test enable on ``scan_en``: one per thread context and one per counter bank,
and from release 3.0 one per macro, loader and dispatcher queue slot, report FIFO
slot, accept register, pipe report word and loader window (the section Clock
gating and leakage).

Floorplan
---------

The outline's long edges face north, to the packet buffer, and south, to the
rule-action block. Payload and descriptor pins sit on the north edge over the
center, match report pins on the south edge over the center, and the register and
scan pins on the west edge. Signals route on M1 to M7 and power on M8 and M9.

The core height is set by the tallest macro (the 256x128 is 16.72 x 84 um), its
halo and a strip of rows along the north edge, so it lands near 92 um. The width
followed from the cell area at 52% utilization at RTL freeze, with a ratio between
3.5 and 4.5 to 1, and has stayed at that value since: the outline is frozen at a
core of 367.20 x 92.34 um and a die of 371.52 x 96.66 um.

From west to east: the register port and reset strip (at least 16 um), pipe 0's
bytecode column, pipe 0's logic, pipe 0's stack macro, pipe 0's payload banks around
the aligner channel, the shared loader, dispatcher and report queue in the middle,
and pipe 1 mirrored, with its bytecode column flush with the east core edge. The
macros stand upright (R0 or MY, MX or R180) so that their M4 pins and supply
stripes keep their direction, sit flush with the south core edge, and face their
pins towards the logic that uses them. Channels between macros are closed by
blockages or at least 14 um wide, since shorter rows get no taps.

The grid is M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh with the
block's supply pins on M9. Each macro gets M5 straps over its M4 supply stripes.

Spare cells and metal-only changes
----------------------------------

From release 2.1 the base layers carry spare cells and a revision number, so that a
fix found after the base is fixed can be made in metal alone. The revision register
(the interface specification, section Revision) reads eight bits, each from a pair
of tie cells in its own wrapper (``rxe_revision_bit``). Synthesis and layout keep
both cells and the bit's net (dont_touch), and placement puts each pair beside the
first cell that reads the bit. A metal-only change moves the bit's readers to the
other cell of its pair, and every release takes the next number.

The spares sit in clusters of 13 cells. The mix follows the fixes that a late change
in the control logic usually needs: a missing term in a condition, an inverted or
extra qualifier on an enable, a choice between two sources, a toggle, a delayed copy
of a flag. Those are the logic of the schedulers, the report queue, dispatch, the
loader, the register port and core, and the counters.

=========================== ===== =================================================
cell                        count use in a fix
=========================== ===== =================================================
NAND2x1, NOR2x1             2, 2  a term added to or removed from a condition
INVx2                       2     polarity, and the select of a multiplexer
AO21x1, OA21x2              1, 1  an AND-OR or OR-AND term in one cell
AO22x1                      1     2:1 multiplexer with an inverter on the select
                                  (the kit has no multiplexer cell)
XOR2x1                      1     toggle, compare, conditional inversion
BUFx2                       1     a long reconnection, or a delay for hold
SDFHx1 (RVT)                1     a delayed copy of a signal, a new state bit
TIELOx1                     1     the cluster's tie net for all spare inputs
=========================== ===== =================================================

Every spare input is on its cluster's tie net, every gate output is open, and the
gates and tie nets are dont_touch. Clusters and revision cells are placed FIRM, so
no placement, tree, repair or legalization step moves them, and a check at the
final stage compares them cell by cell with the placement stage's record.

The spare flops are scan flops on a chain and leaves of a clock tree, with their
data input tied. We chose that over a flop without a clock because an ECO then only
moves the data input and adds loads to the output. The clock tree, its balance and
the chain stay as they were, and full scan holds before and after the change. A
flop without a clock would need a clock net added in metal, which changes the
tree's skew in a way that nothing balanced. A flop that an ECO uses keeps its
place in the chain. Its output is QN, so a new load that needs the true value takes
a spare inverter. The spare flops in the west strip alternate between ``reg_clk``
and ``clk``, since both domains' control logic sits there, and all other spare flops
are on ``clk``. The tree builder does not accept a dont_touch flop, so the spare
flops become dont_touch only after the tree and the chains are built.

The cluster pitch comes from the wire that a reconnection adds. A fix takes a
signal to a spare and the spare's output to the load, so two wires each up to the
distance to the nearest cluster. On a square grid of pitch P that distance is at
most P. An x1 gate at SS drives about 5 ps per fF, and the estimate for signal wire
is 0.032 kohm and 0.173 fF per um, so a wire of length L adds about
0.87 L + 0.0028 L^2 ps. We allow 60 ps for both wires together, a little over 5%
of the 1.111 ns period and under the worst setup slack in the control logic, which
gives P = 30 um. Near the control registers the grid is doubled: a 15 um cell
of the grid that holds at least 24 control registers gets a cluster at their
centre, unless one is already within 15 um. There two wires add at most about
27 ps.

No spare stands in a macro's halo or in the pin band in front of a macro's pins,
which carries the macro's own wires. The payload channels get clusters in their
middle, 17.3 um of their 25.3 um, where the aligner's logic sits. A grid point
whose cluster finds no free row within half a pitch lies over a macro and is
dropped.

Each bit of the revision is timed and proved at both values. Hold repair after the
tree and on global routes runs a second time with every pair swapped, because with
the built value the tie cell holds the reading gate's other inputs at a constant
and timing skips the paths that the other value opens. Without that, the first
increment failed hold at FF by up to 290 ps in the review. The final stage times
the layout with every pair swapped and fails on a negative slack, and the netlist
with every pair swapped is proved equal to the RTL with the complemented revision
(0xFE for release 2.1). Each bit's logic ends at its own read data flop, so the
proofs of both netlists cover every value that metal can give the revision.

A metal-only change with spares follows a few rules. The change list names every
spare that it uses, and the spare check is then given that list. A spare flop that
becomes a state bit takes its synchronous reset and its enable from gates of its
own cluster, since it has neither. Its output QN already drives the next flop's
scan input, and some of those stitches are over 40 um long, so a functional load on
a long stitch goes through the cluster's buffer. Scan shift and the chain file stay
as they are, but capture takes the new logic, so test patterns are made again for
the new revision.

Release 2.2 (the counter freeze) is the first change that uses spares: 21 of them
in clusters 23, 24, 35 and 36, with the flop of cluster 24 as the freeze bit. Its
scan stitch is 11.6 um long and keeps it; QN also drives the cluster's inverter and
buffer, and the buffer the three clock gates' OR-ANDs, 16 to 31 um away. Driven
from QN directly they slowed it by 63.6 ps, over the budget on their own. ``make
spare-use-2.2`` measures each used spare on the routed layout: the farthest logic
it joins is 37.6 um away (the AO22 of cluster 24, whose data comes from the
register core), and the wires of a spare stage add at most 42.9 ps at SS (the
buffer), against the 60 ps above. Cluster 23, the only one beside the register
core, gave 9 of its 11 gates, so five signals cross the 31 um to cluster 24: a
change of this size in the register core takes a second cluster.

From release 3.0 placement gives the register core and the counters at least two
clusters each within 15 um of their registers' centre, and fails and reports
otherwise: release 3.0 has two by each (55 clusters, 715 cells, 1.8% of the 40,624
synthesized cells). Every release takes the next revision number, whether a new
base or a metal-only change; release 3.2 reads 0x05, and ``make rehearsal`` sets
0x06 on a copy of its final layout through the metal-only stage.

============================== =============================================
figure                         release 2.1 (placement and final reports)
============================== =============================================
clusters                       57
spare cells                    741, 1.7% of the 43,317 synthesized cells
spare flops                    57, 2 on ``reg_clk``
spare area                     82.3 um2
spare leakage at TT            0.7 uW
spare flops' power at TT       about 0.1 mW at 900 MHz, mostly their clock
                               pins (estimate, default activity)
============================== =============================================

Clock gating and leakage
------------------------

Release 3.0 recovers power where the sign-off power check of release 2.2 showed
it spent for nothing. Of its 61.07 mW on the sustained workload at TT, 21.42 mW is
the SRAMs' stated power (the specification's figures added to each macro whatever
its activity), 25.79 mW the macros' model, which charges 1.345 pJ on every clock
edge of every macro, read or idle, 7.63 mW flops and clock gates, 4.12 mW the clock
tree and 2.11 mW other logic, 1.36 mW of all of it leakage. Bytecode bank 1 of
each pipe is never read in the workload and the stacks are almost idle, yet each
cost 2.42 mW; storage that holds a value for hundreds of cycles was clocked every
cycle, about 1.05 uW a flop against 0.09 uW for a gated context flop.

The fixes follow the causes. A storage entry is clocked only when written: each
loader queue slot (the row, its window and row number; the wait count and the
clear flag still count every cycle), each dispatcher queue slot (the descriptor),
each report FIFO slot, both accept registers (opened by the port's transfer), each
pipe's report word (opened by its load) and each loader window's open job and row
counts (opened by the core reset or an event on the window) has a gate of its own,
so the tree below the gate stops. Each macro's clock passes a gate opened by its
chip enable (section Memories). The gates' enables come from registers through a
few gates, or from the payload and descriptor ports' valid and ready, within the
ports' budgets. The macros' gates hang on the macro branch of the tree, and the
register tree waits behind delay buffers until the macros lead it by the 75 ps
that their input hold needs at FF, as before.

Leakage comes last, in a stage after the routed ECO: every LVT cell outside the
clock network, the clock gates, the spares, the revision cells and the
synchronizers' first flops (whose speed sets the resolution time) whose worst setup
path at SS keeps 150 ps moves to its RVT twin, which has the same outline and
pins, so nothing is placed or routed again. Then every endpoint whose worst path
ends under 100 ps gives back the moved cells on that path, round by round. A path
that kept 100 ps or less before the stage held no moved cell, so the stage takes no
path under 100 ps and gives none of the grade's margin away, in either mode. The
stage fails if a path under 100 ps still holds a moved cell, if setup ends below its
start, or if hold ends below the ECO's margin.

The macros' model charges its clock energy whether or not a macro is selected,
while a compiled production memory charges far less when it is not. The saving from
gating the macros' clocks is therefore the model's figure and is stated apart from
the logic's (the run record of the power recovery). The stated SRAM power stays in
every figure, and the supply drop is judged at that power.

Clock tree of the gated design
------------------------------

Release 3.1 rebuilds the core clock's tree where release 3.0's reports showed it
lost: skew at the registers 37.9 ps against release 2.2's 20.2 ps, mean insertion at
SS 405.7 ps against 347.3 ps, and 3,762 hold cells against 3,276 (the run record of
the clock tree reads release 3.0's tree by register group).

The macro branch is built for speed. Each macro's clock gate is ICGx8DC, the size
for the macro's 25 fF clock pin (36 to 38 ps from CLK to GCLK at SS, against 80 to
113 ps for the ICGx2 that synthesis gives), and stands at the macro's clock pin. A
buffer at the clock port drives one buffer for each pipe, at the centre of that
pipe's five gates, and each of those drives its gates alone: two levels, where the
tree builder had made five for ten pins. The register tree then waits behind
BUFx12 delay stages (three in release 3.2) until the macros lead it by 88 ps at FF,
the aim above the 75 ps that the macros' input hold needs. The stages stand at the
clock port, so the port's own wire, which the timing views carry and a flat timing
of the level above with the block's parasitics under its instance leaves out, stays
a few micrometres long.

Each register-tree gate stands at the centre of the flops it clocks, and the tree
builder, estimating wires with the same extraction rules as the routed layout,
spends no skew on timing and balances the gated subtrees against the free
registers to a 6 ps limit. Wide gated subtrees (a queue slot's flops span up to
254 um, a thread context's about 180 um) hold most of the routed skew. The flow can
split such a gate into copies, one at the centre of each part of its flops within
a reach (``cts(gate_reach)``), which took the routed skew to 21 ps; but each copy
moves the buffers that spread its part from below the gate, where they switch only
while it is open, to above it, where they switch every cycle, and that cost more
clock power than the power goal outside the macros leaves. Release 3.1 therefore
builds with no split, and balances the routed tree instead: the ECO stage resizes,
one at a time, the clock cells on the paths to the latest and earliest registers
while the skew falls, which costs no clock power.

================================ ============= ============= =============
``clk`` at the registers, routed release 2.2   release 3.0   release 3.1
================================ ============= ============= =============
mean insertion at SS / FF        347.3 / 210.7 405.7 / 242.8 356.2 / 215.0
skew at SS / FF                  21.0 / 17.6   37.4 / 29.9   24.0 / 28.0
macros' lead at FF, least        86.9          83.5          90.5
register tree delay stages       5             7             5
================================ ============= ============= =============

Payload reads by bank save the macros' model about one 128-bit read in three
compares (section Execution pipe); the enables come from the AD stage's registers,
as the chip enables did.

The targets of release 3.1 are release 2.2's figures, before the clock gates: skew
at the registers at most 20.2 ps at SS and at FF (2.2's sign-off figure), port skew
at most 10.7 ps (2.2's widest port register from the mean at SS), at most 3,276 hold
cells, and a mean insertion at SS of at most 2.2's 347.3 ps plus the macro gates'
own delay, which 2.2 did not have: the project's clock report takes the mean less
the gates' mean CLK to GCLK delay at SS and bounds that by 347.3 ps. A payload
bank's gate, read only for the compares whose bytes it holds, is bounded to 0.75 of
the workload's cycles. On the locked workload ``power_mw`` is at most 45.0 and the
power outside the macros at most 9.4 mW. The read term of the payload gates'
enables keeps over 100 ps of setup at SS (213.9 ps at least in release 3.1; the row
write term, 88.6 ps at least, is the later one).

Timing budget
-------------

The core period is 1250 ps in the 800 MHz grade and 1111 ps in the 900 MHz grade.
At SS, 0.63 V and 100 C it is reduced by 35 ps of uncertainty and 5% of OCV. A macro
read is 218 ps, or 240 ps with the 10% derate for its typical-only view. The macros
need 50 ps of hold on every input, so their clock pins are driven ahead of the flop
tree, by at least 75 ps at FF. Hold does not follow the period, so the lead's floor
is the same in both grades. The delay buffers that make the lead are about twice as
slow at SS, where the lead is 150 to 175 ps (release 3.0, with the macros' clock
gates: 133.6 to 165.5 ps; release 3.1, with the macro branch built for speed: 167.2
to 196.3 ps). The AD stage and the path from NX to
the stack address pay for that lead, less the macros' 50 ps of setup, and the RD
stage gains it.

==================================== ============ ============
stage budget at SS                   800 MHz      900 MHz
==================================== ============ ============
cell and wire delay in one cycle     1,157 ps     1,025 ps
RD stage after the macro read        about 900 ps about 780 ps
into a macro pin (AD, NX to stack)   about 960 ps about 820 ps
port ``pl_``, ``jd_``, ``mr_`` input 750, 700,    611, 561,
to the first register, period less   650 ps       511 ps
the port budget
==================================== ============ ============

The cycle is the period less the uncertainty, divided by the OCV derate. A path
into a macro loses the lead at SS (about 165 ps) and the macro's setup.

================ ============= ============== ==========
interface        input delay   output delay   mode
================ ============= ============== ==========
``pl_``          0.50 ns       0.50 ns        func
``jd_``          0.55 ns       0.55 ns        func
``mr_``          0.60 ns       0.60 ns        func
``reg_``         4.0 ns        4.0 ns         func
all ports        4.0 ns        4.0 ns         shift
``scan_``,       40% of the    40% of the     func
``test_mode``    clock         clock
================ ============= ============== ==========

The budgets are the same in both grades. Each applies to its interface's ready
signal in the other direction. Inputs are driven by BUFx4_ASAP7_75t_R and outputs
load 10 fF. Synthesis maps to LVT; the scan flops and the hold delay cells are RVT.
SLVT is used only where repair needs it, within 25% of the instances.

Hold keeps a margin of 20 ps at both corners beyond the hold uncertainty of each
clock (8 ps on ``clk``, 300 ps on ``reg_clk``). Extraction read hold at FF 3.6 ps
below the global routes' estimate in this block's routing report, and flat timing
at the level above reads hold inside a block 4 to 6 ps worse than the block alone.
The margin covers both about twice over, which leaves room for the change in the
wires that the last repair itself brings. The flow repairs hold to 24 ps on global
routes, and an ECO stage on the routed and extracted database mends any end still
under 20 ps, and any setup miss, before fill.

Size and throughput
-------------------

``THREADS`` is chosen within 12 to 24 so that the first synthesis comes nearest
50,000 instances, and the measured cell area must also give an outline of 3.5 to
4.5 to 1 at 52%. The first synthesis gave 35,612 cells at 16 threads and 42,903 at
24, where the core is 367.2 x 92.3 um with a ratio of 3.98. ``THREADS`` is
therefore 24, and each thread's stack holds 8 choice points. Nothing is added to
reach a count.

A freshly loaded 512-byte window costs 16 write bubbles in its pipe. With ``N``
issues per job the engine reaches at most ``2N/(N+16)`` instructions a cycle, so
1.7 needs ``N`` of at least 91 on average, before any loss to threads that are not
ready. A scan that finds no match issues at least 128 times over 512 bytes.

The sustained workload models the prefilter's output. Every job gets a freshly
loaded window, at least three jobs in four find no match after scanning the whole
window with backtracking, and the rest match at random places. Its jobs are spread
evenly over the two pipes. Reports drain at
full rate and the input ports are never idle. Its run prints ``FIGURE issue_rate``
(instructions per cycle of the engine after warm-up) and ``FIGURE
issues_per_job``. The latency run loads all its windows first, runs fewer than
seven threads with no dispatch and no write during the measurement, and prints
``FIGURE reissue_cycles``, the longest interval between two issues of one thread,
pops included. No other run prints that figure.
