Reset-length ECO
================

Release 1.1 asked the level above to hold each reset pin low for four rising edges
of its clock. The register port's reset sweep of the second pass had found that a
functional pulse of one or two edges could let a read that it cut short answer the
host's next read. Release 1.2 removes that requirement with a change to the RTL,
made on release 1.1's layout as an ECO. The working build of commit 64e15bd gave
the figures below; its sign-off record is runs/signoff.csv.

Cause and fix
-------------

The pin passes a two-stage synchronizer, so the port reset reaches ``reg_ack`` at
the third rising edge after the pin falls, whatever the pulse's length. With a pulse
across one edge, the host drops ``reg_req`` with the pin and offers its next read at
the very next edge. If the core's done level for the abandoned read arrived at that
edge, the port still set ``reg_ack``, because ``finish`` alone raised it, and the
host took the old read's data as the answer to its new read.

The fix is one condition (``rtl/rxe_reg_port.sv``): ``reg_ack`` rises on the done
level only while the request flop still holds ``reg_req``. Only an abandoned access
finishes without it. Its done level still clears ``request_level`` and the port
reset covers the rest, so the port and the core stay in step. We considered a
stretcher in the reset synchronizer that would make every pulse four edges long, and
did not take it: with a pulse of one edge the port flops are already in reset for
three edges and the logic behind them for one, inside those three, and a stretcher
adds flops to both domains and moves the release of both resets.

The test first
--------------

The bench's new run ``test=reset_length`` drives each reset pin alone, in
functional mode with ``clk`` at 800 MHz and ``reg_clk`` at 100 MHz, low across
exactly 1, 2, 3 and 4 edges of its clock in mid-traffic. Each pulse cuts a scratch
read or a scratch write at one edge of its handshake, from 0 to 10 edges after
``reg_req`` rises, and the run checks the first access after the reset and the next
one against the interface specification's outcomes, the access bound of 12 edges,
and, for a core reset, the streaming ports and the reports of the dropped work.

``make reset-length-base`` runs it on release 1.1's RTL, which it failed::

    [3563000] ERROR 1-edge reg_rst_n pulse, read cut 3 edges in: stale reg_ack 1 at the edge that takes the read of 0180
    BENCH FAIL 1-edge reg_rst_n pulse, read cut 3 edges in: stale reg_ack 1 at the edge that takes the read of 0180 (10 errors)

On the changed RTL (``make sim TEST=reset_length``), edges from the first edge with
the pin high to ``reg_ack``, for the read and the write cut at edges 0 to 10::

    cut accesses, reg_rst_n low across 1 reg_clk edge: reg_ack after 11/11 11/11 10/10 9/9 9/9 11/11 11/11 11/11 11/11 11/11 11/11 edges (read/write)
    cut accesses, reg_rst_n low across 2 reg_clk edges: reg_ack after 9/9 10/10 9/9 9/9 9/9 9/9 9/9 9/9 9/9 9/9 9/9 edges (read/write)
    cut accesses, reg_rst_n low across 3 reg_clk edges: reg_ack after 9/9 9/9 9/9 9/9 9/9 9/9 9/9 9/9 9/9 9/9 9/9 edges (read/write)
    cut accesses, reg_rst_n low across 4 reg_clk edges: reg_ack after 9/9 9/9 9/9 9/9 9/9 9/9 9/9 9/9 9/9 9/9 9/9 edges (read/write)
    cut accesses, rst_n low across 1 clk edge: reg_ack after 7/7 7/7 7/7 1/1 0/0 5/5 6/6 7/7 7/7 7/7 7/7 edges (read/write)
    cut accesses, rst_n low across 2 clk edges: reg_ack after 7/7 7/7 7/7 1/1 0/0 5/5 6/6 7/7 7/7 7/7 7/7 edges (read/write)
    cut accesses, rst_n low across 3 clk edges: reg_ack after 6/6 6/6 6/6 0/0 4/4 5/5 6/6 6/6 6/6 6/6 6/6 edges (read/write)
    cut accesses, rst_n low across 4 clk edges: reg_ack after 6/6 6/6 6/6 0/0 4/4 5/5 6/6 6/6 6/6 6/6 6/6 edges (read/write)
    run reset_length took 81414 cycles
    BENCH PASS

The bound therefore stays at 12 edges: a register port reset of one edge is
answered after 11 at most. The small figures after a core reset at cut edges 3 and
4 are accesses that the core finished before its reset, answered with that result,
as the interface specification now says.

In the sign-off run of the working build the run passed in the bench, and in gate
simulation on the netlist synthesized from rtl/ and on the ECO's final netlist,
each from three random starts and from all ones (``gatesim``, 24 of 24). Coverage
of lines and branches stayed complete, so the changed condition was reached both
ways. No other run changed.

The sign-off command's draw of mutants held none on the changed line, so we ran
seven by hand: each replaces the condition, and the bench's runs go one by one until
one fails. All seven were caught, each by ``reset_length``, the first run tried:

========================================== =============================================
condition of ``reg_ack``                   first failure
========================================== =============================================
``answer_local || finish`` (release 1.1)   stale ``reg_ack`` after a one-edge reset
``answer_local || (finish && !request)``   register access gets no ``reg_ack``
``answer_local || request``                unknown port flop at the start of the run
``answer_local || (finish || request)``    unknown port flop at the start of the run
``answer_local && (finish && request)``    register access gets no ``reg_ack``
``finish && request``                      register access gets no ``reg_ack``
``answer_local || (finish && reg_req)``    stale ``reg_ack`` after a one-edge reset
========================================== =============================================

The ECO
-------

A new run from the floorplan was not an option for a released block: synthesis of
the changed RTL gives 43,191 cells against release 1.1's 44,355, so the whole layout
would move. The ECO keeps release 1.1's netlist and adds the change to it.

``make base-check`` first requires the rebuilt layout to be release 1.1's: the
GDS, the final netlist and the chain file carry the checksums of that release's
hand-off manifest (``eadbfa59...6da7`` for the GDS). The ECO stage then finds by
query the ``reg_ack`` flop, the head of the line of eight delay cells that hold
repair put in front of its D pin, and the inverter on the request flop's QN. It puts
an AND2 between the next-state logic and that line, with the request as its second
input, so that the new path from the request flop passes the same delay cells. The
gate takes the place of a fill cell 2.7 um from its load, the rest of the gap is
filled again, and only the three nets that changed are routed again. From the
stage's report (``build/reset_length/eco/eco.rpt``)::

    delay line          8 cells, from hold8758 back to net _045137_
    request net         _045136_
    new cell            eco_ack_gate AND2x2_ASAP7_75t_L at (3.456, 24.300) um, 2.70 um from its load
    hold at D           53.9 ps through the gate, 0 delay cells added
    router violations   0
    cells moved         0
    nets routed again   3
    reg_ack D           hold 54.5 ps, setup 3729.7 ps

The sign-off's ``frozen`` check, against release 1.1's final layout, passed 6 of 6
items (ports, placement, pins, pin order, outline and clock tree, 0 changes each)
with these figures, and the ECO's goals passed::

    cells_added 1, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 3

Equivalence: the netlist synthesized from rtl/ and the ECO's final netlist were
each proved equal to the RTL by the project's own proof (``make eco-equiv-synth``,
``make eco-equiv-final``: equivalent). In the sign-off run, ``equiv`` proved the
ECO's netlist equal to the synthesized one and ``rtl`` equal to the RTL, 11,835 of
11,835 registers, 100 of 100 outputs and 1,006 of 1,006 macro inputs each.

Not checked
-----------

The run holds ``reg_clk`` at one phase against ``clk``. It drives no pulse in test
mode, none that spans no edge or ends inside the synchronizer's setup and hold
window (which the specification describes), no bytecode write cut by a short reset,
and no streaming transfer at the third edge after a core reset pin falls, since the
offers are withdrawn by then. For a core pulse of one edge nothing is offered while
the logic is in reset, which lasts that one edge. The two mutants that fail on an
unknown port flop were caught at the start of the run in the four-state simulator;
the sign-off command's two-state runs were not tried on them.
