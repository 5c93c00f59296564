Choice of THREADS
=================

The specification sizes the block by ``THREADS``: it is set within 12 to 24 so
that the first synthesis comes nearest 50,000 instances, and the outline at 52%
utilization must land between 3.5 and 4.5 to 1. We synthesized the full RTL of
commit 2a78e11 at three values and placed two of them.

=========== ========= ============ ============= ============ ======= =========
THREADS     cells     cell area    core (um)     placed       ratio   setup at
            (synth)   (um2)                      instances            placement
=========== ========= ============ ============= ============ ======= =========
16          35,612    5,453        339.1 x 92.3  44,462       3.67    +202.7 ps
20          39,131    6,030
24          42,903    6,632        367.2 x 92.3  52,388       3.98    +138.1 ps
=========== ========= ============ ============= ============ ======= =========

Cell counts include the ten macros. Placed instances include 4,850 tap cells and
the buffers of placement repair, before any clock tree or hold buffer.

Each thread adds about 910 cells over both pipes, most of them context flops. At
16 the synthesized count is 14,400 short of 50,000 and the core ratio of 3.67 sits
near the lower end of the band. At 24 it is 7,100 short, the ratio is 3.98, and
placed timing still has 138 ps of slack. We set ``THREADS`` to 24, the top of the
accepted range, which the size rule asks for. Nothing else was added to reach a
count.

The stack depth per thread follows from it: 256/24 rounded down to a power of two
is 8 entries, against 16 at the planned size. A loop or a chain of optional parts
can therefore hold at most eight choice points at a time before the job retires
with status overflow. The bench reads ``THREADS`` from the status register and
derives the depth from it, so its cases hold at either size.

Runs: the synthesis and placement stages of the Makefile, on a copy of the
checkout with ``THREADS`` changed in ``rtl/rxe.sv``. The 20-thread run stopped
after synthesis.
