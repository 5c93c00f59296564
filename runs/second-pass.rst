Second pass
===========

The first signed pass (final-pass.rst, commit 86d3dcf) rested on four things that
were exceptions or thin margins rather than fixes: a blanket ``[[retimed]]`` entry
over most registers, a scan enable that no signed mode timed, 6.2 ps of hold at
FF, and no ECO stage. This pass mends each at its cause. ``make signoff
SIGNOFF_FLAGS=--record`` on commit 8c9396b rebuilt nothing that was stale, ran
the sign-off command in both modes and then the project's own checks. The verdict
was SIGNOFF PASS with 28 checks passed and five not applicable; the scan shift
simulation (8 chains), the four-state checks on the RTL and the final netlist,
the floorplan and memory-map check and the scan enable report passed after it.
The sign-off run took 28 minutes.

A clean clone of commit 35c4229 (this record's first commit, the same flow with
only the scan enable report and documents changed) rebuilt every stage from the
platform copy with an empty HOME and repeated ``make signoff
SIGNOFF_FLAGS=--record``. Its final DEF and runs/signoff.csv were identical to
these, its verdict was SIGNOFF PASS with the lock check not applicable (the clone
had no lock to compare with), and the own checks passed.

======================== ================== ==================
figure                   86d3dcf            8c9396b
======================== ================== ==================
setup slack, SS, func    +148.9 ps          +169.2 ps
hold slack, FF           +6.2 ps            +20.5 ps
registers proved equal   under [[retimed]]  11,835 of 11,835
timed endpoints          49,516             61,398
synthesized cells        43,123             44,345
placed cells, no fill    56,370             66,034
cell area                8,881 um2          9,459 um2
die area                 35,911.1 um2       35,911.1 um2
lines, branches covered  100%, 99.6%        100%, 100%
mutants, all and control 29/30, 20/20       30/30, 20/20
power, workload at TT    54.6 mW            54.6 mW
IR drop, worst rail      0.56%              0.53%
clock skew, registers    23.7 ps            31.9 ps
======================== ================== ==================

Cell counts and areas leave out the macros, taps and fill. The synthesized count
rose by 1,222 cells (0.4% of the area) after the queue rewrite below: the mapper's
choice of AND-OR cells moved across the whole netlist, while the 11,835 flops are
the same.

A whole run on c9cd195 before this one failed two checks. ``goals`` read a die of
36,036 um2 against the locked 35,911.25, because the floorplan still sized the
core from the new netlist's cell area (368.50 um wide). The core width is now the
frozen 367.20 um. ``record`` failed on figures that moved since the last record
(cell area, synthesized cells, timed endpoints, exceptions); this run rewrote
runs/signoff.csv.

Outline
-------

The locked limits gained a goal on ``die_area_um2`` of 35,911.0 to 35,911.25 um2.
The floorplan stage takes the core width from ``floorplan(core_width)`` and only
reports the width that 52% would ask for (368.50 um). The die is 371.52 x 96.66
um, 35,911.12 um2, and utilization is 52.3% at the floorplan and 57.3% after
routing.

RTL comparison
--------------

With ``[[retimed]]`` removed, ``signoff run --only rtl`` on the layout of 86d3dcf
failed: 5,127 of 11,762 registers and 552 of 1,006 macro inputs differed, resting
on random runs. points.txt traced it to the dispatcher's per-slot row counts,
which the RTL reader names as one flat vector per pipe::

    only in the RTL: u_dispatch.slot_wait[0][7]
    only in the final netlist: u_dispatch.slot_wait[0][0][0]
    unmatched registers u_dispatch.slot_clear[0][0]

18 registers on each side had no partner, and the random runs diverged from them
into every thread context (2,424 context registers of each pipe), the loader's
counts and the SRAM inputs. The dispatcher's and the loader's queues now keep each
slot's registers in a generate block of their own (commit 7b99bc3). The next
``--only rtl`` run proved 11,835 of 11,835 registers, 100 of 100 outputs and 1,006
of 1,006 macro inputs, and points.txt was empty, so nothing rests on random runs
and the ``[[retimed]]`` entry is gone. The final pass repeats this.

Scan enable
-----------

The shift mode no longer holds ``scan_en``. It is timed from its port with the
4 ns budget of every shift-mode input, into both clocks. Layout keeps the hold
check from ``scan_en`` into chain 7's ``reg_clk`` flops (300 ps of hold
uncertainty) and meets it with a delayed branch from hold repair. Only the setup
bound of those paths is changed in the layout constraints, to the 5.7 ns that the
shift mode gives them, since at the core period the delayed branch would miss.
The scan enable report on the final layout (make scan-enable-final, shift mode,
final parasitics)::

    check   corner  clock     worst slack ps  endpoint
    setup   ss      clk               5283.1  u_pipe0.u_bytecode.u_bank1.u_ram/ce_in
    setup   ss      reg_clk           4756.1  u_reg_port.reg_rdata[13]$_SDFFE_PP0P_/SE
    setup   ff      clk               5548.3  u_pipe1.u_bytecode.u_bank0.u_ram/ce_in
    setup   ff      reg_clk           5180.9  u_reg_port.reg_rdata[11]$_SDFFE_PP0P_/SE
    hold    ss      clk                127.6  u_pipe0.g_context[20].job[5]$_DFFE_PP_/SE
    hold    ss      reg_clk            324.6  u_reg_port.reg_rdata[1]$_SDFFE_PP0P_/SE
    hold    ff      clk                 66.7  u_pipe0.g_context[20].job[5]$_DFFE_PP_/SE
    hold    ff      reg_clk             51.3  u_reg_port.reg_rdata[1]$_SDFFE_PP0P_/SE

The tree has 686 buffers and inverters in 16 levels from the port (1, 1, 1, 2, 2,
3, 7, 12, 36, 104, 160, 142, 99, 56, 53 and 7 a level, mostly BUFx2 to BUFx6f and
INVx1 to INVx6, with one HB4 and one HB2 delay cell near the root). It reaches
11,872 SE pins (11,821 scan flops and 51 clock gates) and 12 gate inputs of the
SRAM chip-enable logic. The sign-off command's shift mode now counts 61,398 timed
endpoints against 49,516 before, and passed setup and hold at SS, TT and FF. No
timing exception remains on ``scan_en``.

Hold margin and ECO
-------------------

The specification's timing budget now keeps 20 ps of hold beyond each clock's
uncertainty at both corners: extraction read hold at FF 3.6 ps below the global
routes in the routing report, and flat timing at the level above reads a block's
inside hold 4 to 6 ps worse. Hold repair on the global routes aims at 24 ps with
the delay cells free, and the new ECO stage (flow/eco.tcl, ``make eco``, between
routing and fill) repairs on the extracted routed database until its own reading
clears 24 ps, legalizes only the changed cells and routes their nets again.

================================= ============ ============
hold cells added                  86d3dcf      8c9396b
================================= ============ ============
after the clock tree (8 ps)       6,285        6,676
on global routes (10, then 24 ps) 601          9,633
ECO on the routed database        --           142
================================= ============ ============

The ECO took 26 s with one round: 142 cells added and 94 resized, 472 nets routed
again with no router violation, +8.0 um2. Its own reading of hold went from
+20.3 to +24.1 ps, and sign-off read +20.5 ps at FF (u_pipe1.ad_capture1[0] to
rd_capture1[0]) and +24.6 ps at SS. Setup at SS stayed +169.2 ps. Against the
first pass the layout has 9,664 more cells and 578 um2 (6.5%) more cell area,
nearly all of it hold cells, and the workload's power at TT is unchanged at
54.6 mW. Sign-off hold sits 3.4 to 3.6 ps below the flow's own
extraction, which is why the ECO aims 4 ps over the margin.

Register core and mutants
-------------------------

The coverage report of the first pass listed one branch never taken, the wait in
the register core's RUN state for a bytecode write still pending when the delay
runs out (rxe_reg_core.sv:165). A write raised in START is taken by its pipe's
next write bubble within two cycles and RUN lasts three, so the condition never
held. It is removed (commit 370a3e4), and branches are 278 of 278.

The interface specification now bounds the first register access after either
reset at 12 ``reg_clk`` edges at 800 and 100 MHz, and the bench asserts it: 9
edges measured after a register port reset, 4 for ID, 6 after a core reset. The
mutant that shortened the port's settling count (rxe_reg_port.sv:76) still met
that bound, but a new sweep in the reg_reset run, which cuts a core-side read by a
port reset at each edge from 0 to 10 after the request and checks the next read,
caught it in test mode with ``clk`` at 10 ns: it answered the second read with the
first read's data at the sixth edge. At 800 and 100 MHz the core drops its done
level within 4 ns, so the settling count has no visible effect there.

With the changed RTL the mutant draw held a new survivor (rxe_job_dispatch.sv:124,
slot 1 of pipe 0's queue starting a job one row early). The review run now holds a
row behind a long job on its window and queues a second job that must see the row,
in every slot of both queues, and caught it. The final draw caught 30 of 30 and
20 of 20.

The sweep also showed that in functional mode a register port reset of one or two
edges can let the read that it cut short answer the next read. The interface
specification now requires each reset pin to stay low for four edges of its clock
outside test mode. The bench does not drive resets shorter than four edges there.

What limits timing
------------------

Worst setup at SS, func, +169.2 ps, a port path::

    mr_ready (in), input delay 0.600 ns from the mean clock arrival 0.359 ns  0.961
    port_buffer7082 HB2xp67                                                  1.020
    remap6479 NOR2x1, _051671_ OR2x2                                         1.081
    four FAx1 stages of the report count                                     1.301
    _075981_ AND2x2                                                          1.334
    u_reports.count[3] D, required 1.503 (clock 1.555, uncertainty 0.035)

The next ends are inside the pipes, at +191 to +213 ps: the thread scheduler's
running and in-flight flags through the round-robin pick and the context read
into the AD registers (``u_pipe1.running`` to ``u_pipe1.ad_offset``), the loader's
queue head into the payload SRAM address, and the compare stage's characters into
``nx_end``.

Worst setup at SS, shift, +317.7 ps: ``u_reg_core.read_data[0]`` to
``u_reg_port.reg_rdata[0]``, a crossing under its 1.25 ns bound, 0.915 ns long of
which about 0.73 ns are the delay cells that hold repair put on the shared input of the
read-data multiplexer for the ``reg_clk`` paths.

Worst hold at FF, both modes, +20.5 ps: ``u_pipe1.ad_capture1[0]`` to
``u_pipe1.rd_capture1[0]`` through one INVx1. Launch clock 0.184 ns, clock to QN
0.045 ns, data at 0.242 ns, against a capture clock of 0.219 ns with 8 ps of
uncertainty, 10 ps of pessimism removed and 5.5 ps of hold time.

Clock figures of the final pass (sign-off's clock check, and the flow's clock
report on the final parasitics for the SRAM lead):

=================================== ========= ========= =========
figure                              SS        TT        FF
=================================== ========= ========= =========
``clk`` mean insertion at registers 333.9 ps  249.8 ps  203.3 ps
``reg_clk`` mean insertion          66.2 ps   49.1 ps   40.0 ps
``clk`` skew at registers           27.8 ps   --        22.2 ps
``clk`` skew at port registers      9.1 ps    7.6 ps    8.2 ps
``reg_clk`` skew at port registers  2.1 ps    2.1 ps    2.1 ps
least SRAM clock lead               137.6 ps  --        79.2 ps
=================================== ========= ========= =========

The sign-off command gives 31.9 ps as the block's clock skew. Timing is now set by
the report queue's count behind ``mr_ready``, whose budget of 0.6 ns leaves 0.65
ns of the cycle, and by the pipes' issue stage. For a faster speed grade the first
steps would be to take the count update off the ``mr_ready`` input path, for
example by registering ``mr_ready`` and keeping one more report entry free; to
keep hold repair off port inputs that also carry setup paths (the HB2 port buffer on
``mr_ready`` costs 60 ps); and to split the round-robin pick from the context read
in the issue stage. SLVT is 0.1% of the cells, so swapping the few hundred cells
of these paths to SLVT is also open. At 1.25 ns the block has 169 ps to spare,
which suggests about 1.08 ns as the present limit of this layout.

Open
----

* DRC ran the kit's deck on 76 of the 380 windows that the sign-off command drew.
* The bound on the first register access is asserted at 800 and 100 MHz only.
* Hold repair placed 16,509 cells, a quarter of the placed cells. 11,084 of its
  chains end at a scan input, where the chain's neighbouring flops sit next to
  each other. A stitch order or a delay cell at each stitch that takes this into
  account was not tried.
