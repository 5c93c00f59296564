Hold repair at its cause (release 1.1)
======================================

Release 1.0 (commit 4a427f8) placed 66,022 cells, of which about 16,500 were hold
repair. This record reads where that repair stood and why, lists the attempts that
removed it, and compares the result with release 1.0.

What was read
-------------

``scripts/hold_report.tcl`` (``make hold-report-final``) reads a final layout with its
extracted parasitics at SS and FF and the layout constraints, in which ``scan_en``
is free, so that the stitches are timed. A hold cell is an instance named
``hold<n>``, the name that timing repair gives the cells it adds for hold; a cell
counts at the first stage whose DEF names it. For each cell the report follows its
output through other hold cells to the pins it delays: *scan only* when every such
pin is a scan input, *shared* when scan inputs and other pins are both behind it,
*functional* otherwise. For every timed scan input it takes the worst hold path at
FF and splits it into launch and capture clock arrival, the reconvergence credit of
the shared clock path, clock to QN, wire, repair, uncertainty and the SI hold time.

The release 1.0 layout was rebuilt from commit ecd4659, whose layout scripts equal
those of 4a427f8; its placement chain file has the checksum of the release
manifest (b7ecbd96...), and its stage reports give the release's counts (6,578
after the tree, 9,694 on global routes, 168 in the ECO, which count buffers and
delay cells only; by name the report finds 6,626, 9,703 and 168).

Release 1.0: where the hold cells stood
---------------------------------------

========================== ========= ========================================
cells by what they delay   cells     note
========================== ========= ========================================
scan inputs only, clk      12,641    chains 0 to 6
scan inputs only, reg_clk  826       chain 7, 300 ps of hold uncertainty
shared, scan and other     577       mostly a stitch and a functional load on
                                     one flop output
functional                 2,453     1,260 clk, 639 reg_clk, 554 into ports,
                                     logic inputs and macros
all                        16,497
========================== ========= ========================================

11,084 of the 11,813 stitches from a register carried repair; 5,692 stitches joined
two flops on one clock buffer or gate. The mean terms of the repaired stitches at
FF, in ps:

=============================== ============== ==============
term                            one clock net  two clock nets
=============================== ============== ==============
stitches with repair            5,073          5,928
launch less capture, with the   -0.3           -13.0
reconvergence credit
clock to QN (LVT)               32.0           33.5
wire                            0.2            0.3
uncertainty                     8.0            8.0
SI hold time                    6.2            6.1
slack without the repair        17.7           6.7
repair                          13.8           23.1
=============================== ============== ==============

Layout repairs hold to 24 ps on the global routes, 4 ps over the timing budget's
20 ps margin, and sign-off reads about 3.5 ps less than the flow's extraction.
Three terms decide:

* The margin, for every stitch. Between two flops on one clock buffer the skew is
  nil, but clock to QN of an LVT SDFH into one SI pin, less the 8 ps uncertainty and
  the 6 ps SI hold time, left 17.7 ps: under 24 ps and under the budget's 20 ps.
  With no skew at all, 10,723 of the 11,813 stitches stayed under 24 ps.
* Skew between leaves, for the half of the stitches that the location order laid
  between two clock nets: 13 ps on average, up to 35 ps, mostly between the gated
  subtrees of the thread contexts, whose clock paths part at the root buffer, so
  that the 5% derates act on some 100 ps that the two paths do not share.
* The hold uncertainty of ``reg_clk`` (300 ps, the specification's), for the 84 flops
  of chain 7: about ten delay cells a stitch.

The SI hold time of the ASAP7 SDFH is positive (about 6 ps) for a falling SI with
the slews of this layout, though its table starts negative.

Sample stitches of release 1.0 at FF (ps; register names without their ``$_``
suffix, CRPR as the required time counts it)::

    end                                  launch capture  CRPR    clk-QN hold  repair slack  leaves
    u_pipe0.wb_capture1[1]/SI             185.3  213.8   -28.7   28.0   7.7   12.3   24.9   leaf_29 = leaf_29
    u_pipe1.g_context[19].pc[0]/SI        190.3  219.3   -28.6   30.8   6.3   13.4   29.7   one leaf
    u_pipe0.g_context[15].window[0]/SI    195.2  221.1   -10.2   32.1   5.5   21.1   24.1   two gated subtrees
    u_pipe1.g_context[16].budget[10]/SI   189.2  219.6   -17.2   32.7   6.4   21.1   26.3   two gated subtrees
    u_reg_port.reg_rdata[13]/SI            38.7   45.4    -5.6   34.3  -1.9  301.9   37.8   reg_clk, one leaf

Functional classes of release 1.0 (cells in repair trees, by the worst end of each
tree at FF):

============================================== ======= ===================================
class                                          cells   cause
============================================== ======= ===================================
input port into register (``pl_data``,         1,687   port budget of 0 ns hold at the
``jd_data``, ``reg_wdata``, ``reg_addr`` and           mean clock arrival; see below
others)
register into register, no cell or one to      187     skew between leaves, e.g.
three cells (``ad_capture1`` to ``rd_capture1``        ``nx_push_after``: 24 ps later
through one INVx1: 71 cells in 37 trees)               capture on another leaf
into other logic, output ports, scan enable    398     several; ``reg_clk`` paths take
                                                       300 ps
============================================== ======= ===================================

An input port's hold counts from the clock pin of the register nearest the mean
arrival, taken early (5% down), against the capture register's clock taken late
(5% up), and no reconvergence credit joins the two: about 20 ps of derate on some
205 ps of insertion at FF, plus 8 ps of uncertainty, 20 ps of margin and 6 ps of
hold time, of which the port buffer and wire give about 15 ps. Clocking the input
registers some 40 ps early would take that away at the ports, but the registers
behind them (``accept_data`` into every slot of the loader's and dispatcher's
queues, several registers for each input bit) would then need the same delay, so
the class was left to repair. The ``reg_clk`` ports need 300 ps each, the specification's uncertainty.

Attempts
--------

Each attempt ran the whole flow from the floorplan at the pinned thread counts.
Cells are the stage reports' counts of added buffers and delay cells.

======================================= ======= ====== ==== ====== =========== ==========
attempt                                 after   global ECO  placed stitches    outcome
                                        tree    routes      cells  with repair
======================================= ======= ====== ==== ====== =========== ==========
release 1.0                             6,578   9,694  168  66,022 11,084
1. stitch again along the tree (LVT)    2,855   9,614  90   62,195 --          own clock
                                                                               check failed
2. and RVT scan flops                   3,046   1,293  46   54,214 974
2b. and repair keeps scan flops RVT     2,822   1,196  45   54,046 804
3. and size up marginal launchers       2,822   608    26   53,403 222
3b. and 1 ps steps by shortest walk     2,834   594    17   53,399 206
4. and RVT delay cells                  2,485   345    27   52,806 206
working build, scan_out buffers at      2,479   353    29   52,812 210
their ports
======================================= ======= ====== ==== ====== =========== ==========

1. Stitching again along the clock tree put 10,950 of 11,813 stitches on one clock
   net and halved the repair after the tree (at 8 ps), but the global routes, at
   24 ps, still took 9,614 cells: with LVT flops a stitch on one clock net is under
   24 ps by itself. Its final layout also failed the own clock check (a macro led
   the registers by 74.2 ps at FF, under 75 ps).
2. RVT scan flops add about 7 ps of clock to QN at FF and lower the SI hold time.
   Setup repair took 580 of them back to LVT; barring the other flavours' scan
   flops from repair (2b) kept all 11,821 in RVT.
3. The stitches still short were those whose launching flop drives little besides
   the SI pin (clock to QN about 37 ps). Sizing the launching flop to SDFHx2 adds
   about 5 ps; repair undid it until the sized flops were kept from resizing. Taking
   the flops of one clock net in 1 ps steps by the shortest walk (3b), instead of
   strictly by arrival, shortened the mean stitch from 6.7 to 5.4 um with the same
   repair.
4. Chain 7 and the ``reg_clk`` ports need 300 ps per path; RVT delay cells give a
   fifth more delay per cell at FF.
5. The working build stood the ``scan_out`` buffers at their ports: with the buffers
   at the chains' new last flops, far from the west edge, the boundary check found
   the timing view 47.5 ps off flat timing on ``scan_out`` at SS.

After
-----

Working build of commit f0c1fc2 (``make signoff SIGNOFF_FLAGS=--record``), whose layout
scripts are those of 402dad3:

========================== ========= =========
cells by what they delay   release   release
                           1.0       1.1
========================== ========= =========
scan inputs only, clk      12,641    129
scan inputs only, reg_clk  826       364
shared, scan and other     577       369
functional                 2,453     2,031
all hold cells             16,497    2,893
========================== ========= =========

Of the 862 cells before a scan input, 730 serve chain 7 (300 ps of uncertainty on
its 84 scan inputs; 366 of them also delay the register port's own ``reg_clk``
paths), and 132 serve chains 0 to 6, on 127 stitches: 88 of 10,869 on one clock net
and 39 of 861 between clock nets.

Against release 1.0. The release 1.0 column is its release record (runs/release-1.0.rst)
and this report on its rebuilt layout; the release 1.1 column is the sign-off run of
the working build (SIGNOFF PASS, 28 checks passed) and its stage and hold reports.
Release 1.0 recorded hold as the worst of both modes.

=================================== ======================= =======================
figure                              release 1.0             release 1.1
=================================== ======================= =======================
hold cells after the tree           6,578                   2,479
hold cells on global routes         9,694                   353
hold cells in the ECO               168                     29
hold cells by name, all             16,497                  2,893
cells before a scan input           14,044                  862 (493 scan only,
                                    (13,467 scan only)      369 shared)
functional hold cells               2,453                   2,031
stitches with repair                11,084 of 11,813        210 of 11,813
placed cells, no fill               66,022                  52,812
cell area                           9,457.9 um2             8,588.0 um2
utilization, routed                 57.3%                   54.7%
wire length                         519,609 um              557,415 um
setup at SS, func / shift           +168.9 / +318.4 ps      +132.7 / +132.7 ps
hold at FF, func / shift            +21.7 ps (worst of      +22.8 / +22.8 ps
                                    both)
hold at SS, func / shift            +24.2 ps (worst of      +26.5 / +26.5 ps
                                    both)
clock skew at the registers         30.3 ps                 43.7 ps
port skew, func / shift             16.0 ps (worst)         10.9 / 29.7 ps (limits
                                                            62.5 / 500 ps)
power, workload at TT               54.6 mW                 54.3 mW (leakage 1.3)
IR drop, VDD / VSS                  0.47% / 0.53%           0.46% / 0.53%
SLVT share                          0.1% (40 cells)         0.1%
=================================== ======================= =======================

Setup at SS lost 36 ps. The worst path of both modes is now a crossing of the
register port, ``u_reg_port.request_addr[7]`` (``reg_clk``) into
``u_reg_core.command_addr[7]`` (``clk``), under its 1.25 ns bound: 1.082 ns long, of
which 0.87 ns are eight RVT delay cells that hold repair put at the flop's output
for the ``reg_clk`` paths behind it (its own enable loop and its scan stitch), and
which the crossing shares. In release 1.0 the worst path was ``mr_ready`` into the
report queue's count (+168.9 ps) in the functional mode and a crossing from
``u_reg_core.read_data`` at +318.4 ps in the shift mode. The chains now run within
clock nets and along the tree's walk rather than in location bands, and the routed
wire grew by 37,800 um (7%).

What limits it
--------------

* Chain 7 keeps 84 flops at 300 ps of hold uncertainty, about 8.7 RVT delay cells a
  stitch. A chain on one clock cannot avoid it.
* Paths from input ports into registers keep 1,309 cells (trees classed by their
  worst end): about 990 on ``pl_`` and ``jd_``, for the reason given above, and
  about 310 on the register port, at 300 ps each.
* Clock skew at the registers grew after routing: some gated subtrees of the thread
  contexts arrive up to 16 ps later on the routed wires than the tree builder's
  estimate (``u_pipe0.g_context[6]``: 223.4 ps estimated, 239.6 ps extracted at FF).
  Hold repair covers it; its cause in the routing of those subtrees was not
  examined.
