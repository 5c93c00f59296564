rxe interface
=============

rxe has three streaming ports in the core clock domain, one register port in its
own clock domain, and the scan pins. Every input is registered inside the block,
and every ``ready`` and ``valid`` output comes from a flop.

Ports
-----

============== ====== ======= ======== =================================================
port           dir    width   clock    meaning
============== ====== ======= ======== =================================================
``clk``        in     1                core clock, 900 MHz (800 MHz grade: release 1.2)
``rst_n``      in     1       async    core reset, active low
``pl_valid``   in     1       clk      payload row offered
``pl_ready``   out    1       clk      payload row taken
``pl_window``  in     5       clk      window; bit 4 selects the pipe
``pl_row``     in     4       clk      row within the window
``pl_data``    in     256     clk      32 bytes, byte ``i`` in bits ``8i+7:8i``
``jd_valid``   in     1       clk      job descriptor offered
``jd_ready``   out    1       clk      job descriptor taken
``jd_data``    in     64      clk      descriptor, fields in the specification
``mr_valid``   out    1       clk      match report offered
``mr_ready``   in     1       clk      match report taken
``mr_data``    out    64      clk      report, fields in the specification
``reg_clk``    in     1                register port clock, 100 MHz
``reg_rst_n``  in     1       async    register port reset, active low
``reg_req``    in     1       reg_clk  request
``reg_ack``    out    1       reg_clk  acknowledge
``reg_write``  in     1       reg_clk  1 write, 0 read
``reg_addr``   in     16      reg_clk  byte address
``reg_wdata``  in     32      reg_clk  write data
``reg_rdata``  out    32      reg_clk  read data, valid while ``reg_ack`` is 1
``scan_en``    in     1       clk      scan shift enable
``test_mode``  in     1       static   test mode
``scan_in``    in     8       clk      scan chain inputs
``scan_out``   out    8       clk      scan chain outputs
============== ====== ======= ======== =================================================

Streams
-------

A transfer happens at a rising edge of ``clk`` at which ``valid`` and ``ready``
are both 1. The block never makes ``mr_valid`` depend on ``mr_ready``, and once it
raises ``mr_valid`` it holds it and ``mr_data`` until the transfer. It samples
``pl_`` and ``jd_`` data only at a transfer, so a sender may change its offer while
``ready`` is 0.

Rows. A row is written into window ``pl_window`` at row ``pl_row`` once every job
on that window accepted before the row has retired. Rows accepted after a job are
never seen by it.

Jobs. A job starts on a free thread of its pipe once every row of its window
accepted before it, or in the same cycle, has been written. Descriptors of one pipe
start in the order accepted. A job does not wait for jobs of the other pipe.

Reports. Each accepted job gives exactly one report. When both pipes retire in the
same cycle the queue takes one and the other thread waits; the queue alternates
between the pipes, and the order of their reports is free.

Register port
-------------

The register port uses a four-phase handshake on ``reg_clk``. The host sets
``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds them
until ``reg_ack`` rises. For a read, ``reg_rdata`` is valid while ``reg_ack`` is 1.
The host then drops ``reg_req``, and the block drops ``reg_ack`` at a later edge.
The next request may start once ``reg_ack`` is 0. Addresses are byte addresses of
32-bit registers, and bits 1:0 are ignored.

Requests to the ID, status and revision registers are answered in the ``reg_clk``
domain; writes to them are acknowledged and change nothing.
Every other address is core-side: the request crosses into the core, which copies
the address, direction and data into its own flops when it takes the request and
works only from that copy.

Registers
~~~~~~~~~

================= ====== ======= ===================================================
address           access side    contents
================= ====== ======= ===================================================
0x0000            R      reg     ID, 0x52584531
0x0004            R      reg     bit 0: core in reset; bits 12:8: ``THREADS``; other
                                  bits read 0
0x0008            RW     core    scratch, reset 0
0x0010            R      reg     bits 7:0: revision of the layout (below); bits 31:8 read 0
0x000C            RW     core    counter control (below): bit 0 = 1 clears every counter;
                                  bit 1 is the freeze bit, reset 0; bits 31:2 reserved, written
                                  0. Reads bit 1; bit 0 and bits 31:2 read 0
0x0100 + 0x40p    R      core    counters of pipe ``p``, table below
0x0180 to 0x0188  R      core    engine counters, table below
0x1000 + 8n       W      core    low half (bits 31:0) of a bytecode word, staged
0x1004 + 8n       W      core    high half; writes word ``n`` of pipe 0
0x2004 + 8n       W      core    high half; writes word ``n`` of pipe 1
0x3004 + 8n       W      core    high half; writes word ``n`` of both pipes
================= ====== ======= ===================================================

A write of a high half writes ``{reg_wdata, staged low half}`` to word ``n``
(0 to 511). One staging register serves every word and both pipes, and the low
half's own ``n`` is not used. Writes to 0x2000 + 8n and 0x3000 + 8n also stage the
low half. Bytecode reads return 0. Writes to the counters are acknowledged and change
nothing. Any other address reads 0 and ignores writes.

Revision
~~~~~~~~

The revision register reads the revision of the layout, an 8-bit number that
counts releases: every release takes the next number, whether it is a new base
(every layer changed) or a metal-only change of a base (the same cells in the same
places), so that software can tell every release apart. Release 2.1 reads 0x01,
release 2.2 (a metal-only change of 2.1) 0x02, release 3.0 (a new base, with the
counter freeze in its logic and the same register map) 0x03, release 3.1 0x04 and
release 3.2 0x05 (new bases with the same register map). Each
bit comes from a pair of tie cells, one of each value, and a metal-only change
connects the bit to the other cell of its pair. The revision register is answered
in the ``reg_clk`` domain like ID and status, so it can be read while the core is
in reset.

============ ======================================================================
offset       counter (32 bits, wraps)
============ ======================================================================
pipe + 0x00  instructions issued
pipe + 0x04  jobs started
pipe + 0x08  jobs retired
pipe + 0x0C  matches reported
pipe + 0x10  fails that took a choice point from the stack
pipe + 0x14  write bubbles
0x0180       rows accepted
0x0184       jobs accepted
0x0188       reports sent
============ ======================================================================

Counter control
~~~~~~~~~~~~~~~

From release 2.2 on, every write to 0x000C sets the freeze bit to bit 1 of the written
word, and with bit 0 = 1 also clears every counter; a write of 0x3 clears and freezes,
a write of 0x1 clears and unfreezes. While the freeze bit is 1 no counter counts:
events that occur then are lost, not counted later, so a set of counter reads between
a write that sets the bit and one that clears it is one snapshot. A read of 0x000C
gives the freeze bit at bit 1 and 0 elsewhere. A core reset clears the bit; a register
port reset leaves it. Release 2.1 ignores bit 1 and reads 0x000C as 0, so software
written for it must write bit 1 as 0 (a clear with 0xFFFFFFFF freezes release 2.2);
writing 0x2 and reading 0x000C back tells the releases apart. A core reset between
the freeze and the last counter read clears the bit and restarts the counters, so
the reads are then no snapshot: a read of 0x000C after the last counter read shows
whether the freeze held.

Edges are rising edges of ``clk``. Let W be the edge at which the core takes the
write, the edge at which it copies the request from the holding flops. With an idle
core (no earlier register access still in progress there; stream traffic does not
matter) that is not holding off after a core reset, that is the third edge after the
``reg_clk`` edge at which the port raises its request level, which is the ``reg_clk``
edge after the first one that sees ``reg_req`` high (a synchronizer can make it one
edge later where the edges nearly meet; a simulation without that effect sees the
third edge). The core raises its done level at W + 4 and ``reg_ack`` rises at the
third ``reg_clk`` edge after that, on the same terms. These counts hold at the
grades' core periods. With a slower ``clk`` an access can start a ``reg_clk`` edge or
more later, while the core finishes the one before.

Each counter takes an event at an edge C: a report at the edge at which ``mr_valid``
and ``mr_ready`` are both 1, a row or a job at the edge after the one at which its
port's valid and ready are both 1, and the pipe events at the edge after the pipe
raises them.

- An event taken at C counts when the freeze bit is 0 after edge C. The bit takes its
  written value at edge W + 1, so events taken at W and before follow the old value,
  and events taken at W + 1 and after the new one.
- A clear makes every counter 0 at edge W + 3. Events taken at W + 2 and before are
  lost with it; events taken at W + 3 and after count, unless frozen.
- A core reset clears the counters and the freeze bit together; events taken while
  the core is in reset do not count.

Requests that meet
------------------

================================== =================================================
case                               outcome
================================== =================================================
a row and a job on one window in   the row counts first: the job waits for it, and it
one cycle                          does not wait for the job
a row for a window whose earlier   the row waits until those jobs retire
jobs still run
a bytecode write and a fetch of    the order is free: the fetch reads the whole old
the same word                      word or the whole new one. Programs are written
                                   while no job runs them
a payload write and a compare on   cannot happen: the write waits for the jobs
the same window
a counter read while it counts     the value of some cycle between the request's
                                   arrival in the core and its acknowledge
a counter read while frozen        the same value on every read, until a write to
                                   0x000C or a core reset
an event at the edge of a write    an event taken at W follows the old freeze bit,
to 0x000C                          one taken at W + 1 the new one; with a clear, an
                                   event taken at W + 2 is lost and one taken at
                                   W + 3 counts unless frozen
a clear and a freeze in one write  (0x3) every counter is 0 from W + 3 and stays 0
                                   while frozen; events from W + 1 on are lost
a core reset while frozen          counters and freeze bit are 0 after it; counting
                                   resumes as after any core reset
a register port reset while        the freeze bit keeps its value. A write to 0x000C
frozen, or during a write to       that the core had taken completes in the core,
0x000C                             as for any core-side request. One that the port
                                   had seen but the core had not yet taken (the
                                   host dropped ``reg_req`` and lowered
                                   ``reg_rst_n`` right after the first edge that
                                   saw it) may be launched and carried out all the
                                   same, without ``reg_ack``: read 0x000C to know
both pipes retire in one cycle     one report a cycle, alternating; order free
a register access during a core    ID, status and revision are answered. A core-side
reset                              request that the core finished before its reset is
                                   answered with that result; any other gets no
                                   ``reg_ack`` until the core has left reset, and is
                                   then carried out
a register access during a         the access is abandoned. A request that the core
register port reset                had already taken completes there, with a
                                   ``reg_ack`` only if it finishes at the edge at
                                   which the pin falls. A new request gets no
                                   ``reg_ack`` while ``reg_rst_n`` is low or for the
                                   synchronizer's edges after
================================== =================================================

Resets
------

Each reset pin passes through a two-stage synchronizer of its own clock. The port
flops (``pl_ready``, ``jd_ready``, ``mr_valid``, ``reg_ack``) go low at the third
rising edge of their clock after the pin falls, at the latest, and the logic behind
them enters reset one edge later. Transfers at the edges before that are accepted
and then dropped with the rest of the core's work. After the pin rises, the logic
leaves reset at the third edge at the latest and the port flops one edge later.
``pl_ready`` and ``jd_ready`` rise at the fifth edge after the pin rises, or the
sixth where the synchronizer takes an extra edge.

A reset pin may be low for any number of rising edges of its clock, one or more,
in functional mode as in ``test_mode``. A pulse that is low across one, two or
three rising edges has the effect of one that is low across four: the port flops
and the logic behind them are all in reset together for at least one edge, no port
accepts a transfer while the logic behind it is in reset, and no access that the
reset cut short answers a later access. A pulse that spans no rising edge of its
clock has no effect, unless its end falls within the setup and hold window of the
synchronizer's first stage at an edge; it then acts as a pulse of one edge. Either
way a domain is reset whole or not at all.

A register port reset abandons the access in progress. The host drops ``reg_req``
no later than it lowers ``reg_rst_n``, so that the port sees it low at the first
rising edge with the pin low, and may raise a new request at any later edge, while
the pin is still low or once it is high. If the core finishes the abandoned access
at that first edge, ``reg_ack`` can still be 1 at the next edge, which after a pulse
of one edge is the first edge at which the pin is high. It falls at that edge, and
does not rise again for the abandoned access. The host may raise ``reg_req`` at
that edge all the same, and the first ``reg_ack`` after it answers the new request,
with its own data.

A core reset alone drops every queued row, queued job, running thread and waiting
report, without reports, and clears the counters, the freeze bit and the scratch
register. Program words, the staged low half of a bytecode word and the payload rows
already written are kept. A register port reset alone clears the register port's handshake
and leaves the core running.

In ``test_mode`` both synchronizers are bypassed, so the resets follow their pins.

Access after a reset
~~~~~~~~~~~~~~~~~~~~

The host may start a register access at the first rising edge of ``reg_clk`` at
which ``reg_rst_n`` is high, or at which ``rst_n`` is high after a core reset.
``reg_ack`` rises within B rising edges of ``reg_clk`` after that edge, for ID,
status and revision as for core-side addresses, and for a pulse of any length. A
request that the host holds through a core reset is bound the same way, from that
edge. The settling count is not a latency that the host can rely on, only the
bound is.

B is the larger of two sums, each a part in ``reg_clk`` edges and a part in ``clk``
cycles, with T the ``clk`` period and R the ``reg_clk`` period:

- After a register port reset, B_port = 11 + ceil(8 T / R). The ``reg_clk`` part is
  the reset synchronizer (2 edges), the release of the port's logic one edge later
  (1), the settling count (3), the launch (1), the done synchronizer (2) and the
  acknowledge flop (1), 10 edges, and one edge more for a done level that an access
  cut short by the reset leaves high, which restarts the settling count. The ``clk``
  part is the request synchronizer (2 cycles), the start (1), the three run cycles
  and the done flop (1), with one cycle for the phase of ``clk`` to ``reg_clk``: 8
  cycles.
- After a core reset, B_core = 4 + ceil(40 T / R). The ``clk`` part is the core reset
  synchronizer and release (3 cycles), the core's hold after its own reset (31),
  the start, run and done cycles (5) and one cycle of phase: 40 cycles. The
  ``reg_clk`` part is the done synchronizer (2), the acknowledge flop (1) and one
  edge of phase. The port's own path in that case, the status synchronizer of the
  core reset (2 edges after the core's third cycle) and the launch, ends before the
  core's hold does at both grades.

======================= ========== ========== ========
``clk`` / ``reg_clk``   B_port     B_core     B
======================= ========== ========== ========
1.25 ns / 10 ns         12         9          12
1.111 ns / 10 ns        12         9          12
======================= ========== ========== ========

The bench asserts B, computed from the periods that it runs at, on the first access
after every reset that it checks; the longest measured at 1.25 ns before release 2.1
was 11 edges, after a register port reset of one edge.
