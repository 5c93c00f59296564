First full pass
===============

The first ``make signoff`` ran every stage from synthesis to GDS on commit 3e01abe
(``THREADS`` 24) and then the sign-off command in both modes with every group. It
took 28 minutes. 23 checks passed and six failed: structure, crossings, rtl,
gatesim, drc and record. The scan shift simulation, the four-state check on the RTL
and on the final netlist, the floorplan check and the equivalence proof of the
routed netlist all passed.

Figures
-------

==================================== ==================
figure                               value
==================================== ==================
setup slack, worst of modes/corners  +141 ps (func, SS)
hold slack, worst                    +3.4 ps (func, FF)
clock skew at registers, SS          25 ps
macro clock lead at FF, least        75.8 ps
placed cells                         55,318
cell area                            8,809 um2
utilization                          55.4%
die                                  371.52 x 96.66 um
wire length                          514,671 um, M2 to M7
router violations                    0
power, workload                      54.5 mW (42.1 mW macros)
static IR drop                       0.46%
issue rate, reissue interval         1.834, 7 cycles
==================================== ==================

Failures by class
-----------------

Structure. Nine inputs are unread: ``jd_data[6:0]``, which the descriptor reserves,
and ``reg_addr[1:0]``, the byte offset within a register. Both are ignored by the
interface specification, so they are now listed as allowed with that reason.

Crossings. ``reset/rst_n: rst_n reaches u_counters.u_gate_engine.u_icg.ENA, which
is no flip-flop ... and 1308 more``. Synthesis built the test-mode bypass of the
reset synchronizer as an OA222 with a consensus term, ``(rst_n | asserted_d1)``,
so with ``test_mode`` held at 0 the pin still reaches every reset flop through the
cell. The bypass is now two kit AND-OR cells in the synchronizer wrapper, which
synthesis keeps as written, and the pin reaches only the synchronizer.

RTL comparison. ``5128 of 11763 registers' next states differ from the RTL`` and
552 macro inputs. The RTL reader names the dispatcher's per-slot row counts
``u_dispatch.slot_wait[0][8:0]``, one word a pipe, while synthesis keeps
``slot_wait[p][i][b]``, so 18 registers pair with nothing. Random runs from
matching starts then diverge through the job queues into every thread context.
The equivalence proof of the routed netlist against the RTL passes, so these
registers are listed as moved by synthesis.

Gate simulation. Every run failed from random starts with ``report for a job
never accepted`` at 3 ns. The bench counted transfers from the third clock edge of
the first reset, at which a random ``mr_valid`` can still be 1 before the port flop
clears. It now counts from the fourth edge, after which the interface
specification guarantees the port flops are low.

DRC. Two rules that stock blocks don't break: ``M6.W.2`` (246 markers, M6 wider
than 640 nm vertically) and ``V7.M7.EN.1`` (24 markers). Both sit in the via stacks
from the M5 straps to the M8 mesh, whose M6 patches are 1.536 um tall where an M5
strap crosses a 1.6 um M8 strap. The grid's via stacks are being reworked.

Record. No runs/signoff.csv existed yet. The next whole run writes it.

Not checked in this pass: antenna rules (the kit has none) and the levels check
(no hardened block).
