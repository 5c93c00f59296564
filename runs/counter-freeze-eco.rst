Counter freeze: release 2.2 as a metal-only change
===================================================

Release 2.2 adds a freeze bit to the event counters and sets the revision to 0x02,
made in metal only on release 2.1's final layout with its spare cells. ``rtl/``,
``tb/`` and the flow still build release 2.1, and ``make base-check`` requires the
rebuilt GDS, final netlist and chain file to carry release 2.1's manifest checksums
(GDS dc61130c...) before the change is applied. The change lives in
eco/counter-freeze: the RTL patch, the bench patch, the change list, the planted
fault and the directed freeze run. Figures below come from the working build of
commit a808784 unless a run names another.

The specification change
------------------------

The interface specification, register table and section Counter control: bit 1 of
0x000C is the freeze bit. Every write sets it to the written bit 1 and with bit 0 =
1 also clears every counter; while it is 1 no counter counts and events are lost;
it reads back at bit 1; a core reset clears it and a register port reset leaves it.
Bits 31:2 are reserved and written 0 (release 2.1 software that writes bit 1 as 1
freezes 2.2). The section gives the event edges around a write taken by the core at
edge W: an event that its counter takes at edge C counts when the bit is 0 after C,
and the bit takes the written value at W + 1; a clear makes the counters 0 at
W + 3, losing events taken at W + 2 and before. W is the third ``clk`` edge after
the ``reg_clk`` edge at which the port raises its request level, and ``reg_ack``
rises at the third ``reg_clk`` edge after W + 4. The rows of Requests that meet
cover an event at the write's edges, a clear and a freeze together, a counter read
while frozen, a core reset while frozen and a register port reset around the write.

The RTL patch (eco/counter-freeze/rtl.patch) adds the bit in ``rxe_reg_core`` (set
in START by a write to 0x000C, cleared in core reset, read at bit 1 of 0x000C),
gives each of the counters' three clock gate enables the term ``~freeze`` on its
events, and sets ``REVISION`` to 8'h02.

The change list
---------------

eco/counter-freeze/changes.txt, 69 ``connect`` lines: three revision lines that
``scripts/revision_changes.tcl`` writes for revision 2 (``make
revision-changes-2.2`` compares them with a fresh run), and 66 written by hand from
the netlist of release 2.1's final layout, with a comment naming what each existing
net carries. They use 21 spare cells:

- the freeze bit: the scan flop of cluster 24 (the ``clk`` spare flop nearest the
  register core; cluster 23's, beside it, is on ``reg_clk``), its next state an
  AO22 multiplexer and an AO21 as AND with the inverted core reset, all of cluster
  24, and the write decode (START, address 3, write) from two NAND2 and a NOR2 of
  cluster 23 on the nets of the counter clear's own decode;
- the read of 0x000C: a NOR2, the AO22 and OA21 as ANDs, an inverter and the AO21
  of cluster 23 and two NAND2 and a NOR2 of cluster 24 make the term "read of
  0x000C at the load of the read data, and the bit"; the XOR2 of cluster 23 joins it
  to the old next value of ``read_data[1]``, which is 0 whenever the term is 1 (a
  proof of the review);
- the counters: one OA21 beside each clock gate (clusters 35, 24 and 36) gives
  ``(old enable) & (~freeze | core reset | clear_q)``; the three take the flop's QN
  through the buffer of cluster 24, so that QN keeps its scan stitch and two loads
  beside it.

The flop keeps its chain place (chain 1, between ``u_loader.rows_open[82]`` and
``u_counters.read_data[22]``), its ungated ``clk`` leaf and its scan enable; the
chain file is unchanged and the scan shift simulation passes all eight chains on
2.2's final netlist.

Spares used, distance and added delay
-------------------------------------

``make spare-use-2.2`` (``scripts/spare_use.tcl``) at SS on the functional
constraints. Distance is to the driver of each input and to the loads that the
change gave the output; drive is the change in the driver's delay against release
2.1's layout (m) or, on a new net, 5 ps/fF times the added wire's 0.173 fF/um (e);
the total is the worst input and the output, against the plan's 60 ps for the two
wires of a spare stage.

::

    spare                cell                 dist um wire um   rc ps  drive ps total ps  budget
    spare_c23_nand2_0    NAND2x1_ASAP7_75t_L      9.4    19.6     0.9    19.7 em     20.5  within
    spare_c23_nand2_1    NAND2x1_ASAP7_75t_L     10.5    19.3     1.1    19.5 em     20.6  within
    spare_c23_nor2_0     NOR2x1_ASAP7_75t_L      30.9    32.7     3.2    28.2 e     31.4  within
    spare_c24_inv_1      INVx2_ASAP7_75t_L       30.9    32.7     3.2    28.3 e     31.5  within
    spare_c24_inv_0      INVx2_ASAP7_75t_L        1.3     1.5     0.6    14.6 em     15.1  within
    spare_c24_ao22_0     AO22x1_ASAP7_75t_L      37.6    47.2     3.1    28.2 em     31.3  within
    spare_c24_ao21_0     AO21x1_ASAP7_75t_L      20.3     8.0     8.9     7.8 em     16.7  within
    spare_c24_flop       SDFHx1_ASAP7_75t_R       1.8     0.5     0.5    13.7 em     14.2  within
    spare_c23_nor2_1     NOR2x1_ASAP7_75t_L      12.9    22.9     1.2    24.7 em     25.9  within
    spare_c23_ao22_0     AO22x1_ASAP7_75t_L      35.2    20.2     3.3    10.4 em     13.7  within
    spare_c23_oa21_0     OA21x2_ASAP7_75t_L      31.1    43.4     3.1    36.5 em     39.6  within
    spare_c23_inv_0      INVx2_ASAP7_75t_L       30.9    31.9     2.6    27.6 e     30.1  within
    spare_c23_ao21_0     AO21x1_ASAP7_75t_L      30.9    33.8     2.4    28.1 e     30.5  within
    spare_c24_nand2_0    NAND2x1_ASAP7_75t_L     30.9    62.5     2.6    27.2 e     29.8  within
    spare_c24_nand2_1    NAND2x1_ASAP7_75t_L     31.1    33.3     2.5    27.8 e     30.3  within
    spare_c24_nor2_0     NOR2x1_ASAP7_75t_L      31.4    32.8     3.4    27.8 e     31.2  within
    spare_c23_xor2_0     XOR2x1_ASAP7_75t_L      31.4    45.3     3.5    33.9 em     37.5  within
    spare_c24_buf_0      BUFx2_ASAP7_75t_L       21.3    31.1     2.8    40.1 em     42.9  within
    spare_c35_oa21_0     OA21x2_ASAP7_75t_L      30.8    62.4     2.6    31.6 em     34.2  within
    spare_c24_oa21_0     OA21x2_ASAP7_75t_L      19.4    51.7     0.6    27.7 em     28.3  within
    spare_c36_oa21_0     OA21x2_ASAP7_75t_L      16.1    67.6     2.4    37.8 em     40.3  within

All 21 are within the budget; the largest is the buffer of cluster 24 (42.9 ps),
and the farthest joined logic is 37.6 um from the AO22 of cluster 24. Five signals
cross the 31 um between clusters 23 and 24, because cluster 23 is the only cluster
beside the register core and gave 9 of its 11 gates. Before the design review the
three clock gates took QN directly, which slowed QN by 63.6 ps (11.2 fF) and put it
over the budget alone; through the buffer QN's added delay is 13.7 ps.

The stage
---------

``make layout-2.2`` ran the metal-only stage on the base's final layout::

    change list         eco/counter-freeze/changes.txt, 69 changes
    nets held           54954, as fixed shapes while the changed nets route
    nets rerouted       46
    connections         69 of 69 as the change list asks
    against the start   records  differing
      instances          143518          0
      pins                  506          0
      supply nets             2          0
      held nets           54954          0
      vias                   21          0
      blockages              14          0
      other lines          1987          0
      instances include 84664 fill cells
    pins moved          69, 0 of them not in the change list
    open faults         0 on the rerouted nets
    router violations   0
                        0 in the routing session
    failing ends        0 setup at ss, 0 setup at ff, 0 hold at ss, 0 hold at ff
    run time            29 s

GDS layers against release 2.1 (``make gds-compare-2.2``, ``scripts/gds_compare.py``):

::

     20/0   M2 drawing             0.9041 um2 in (6.439, 58.392) to (62.141, 88.380) um
     21/0   V1 drawing             0.0564 um2 in (6.498, 58.392) to (62.136, 88.380) um
     25/0   V2 drawing             0.0894 um2 in (6.444, 58.392) to (62.118, 88.380) um
     30/0   M3 drawing             1.3706 um2 in (6.444, 58.387) to (62.118, 88.685) um
     35/0   V3 drawing             0.0851 um2 in (6.444, 58.896) to (62.118, 88.680) um
     40/0   M4 drawing             6.2271 um2 in (6.373, 58.896) to (62.129, 88.680) um
     45/0   V4 drawing             0.1164 um2 in (6.384, 58.896) to (61.224, 88.680) um
     50/0   M5 drawing             5.7305 um2 in (6.384, 58.885) to (61.224, 88.712) um
     55/0   V5 drawing             0.0753 um2 in (6.384, 62.720) to (54.984, 88.672) um
     60/0   M6 drawing            10.7644 um2 in (6.373, 62.720) to (54.995, 88.672) um
     65/0   V6 drawing             0.0205 um2 in (16.000, 76.736) to (36.256, 86.880) um
     70/0   M7 drawing             1.1156 um2 in (16.000, 76.725) to (36.256, 86.891) um
    47 layers compared, 12 differ
    GDS COMPARE PASS

Only M2 to M7 and V1 to V6 differ, all between x 6.4 and 62.1 um and y 58.4 and
88.7 um, the west end of the die around the register core and the counters. M1 and
every layer below it are equal.

Timing before and after
-----------------------

From the sign-off runs of the working build of a808784 (signoff/rxe.toml on 2.1's
layout, signoff/rxe_2_2.toml on 2.2's), worst slack in ps, both on the final
parasitics:

============================ ============ ============
figure                       release 2.1  release 2.2
============================ ============ ============
setup at SS, func            +70.2        +70.2
setup at SS, shift           +878.1       +878.1
setup at FF, func            +258.6       +258.5
setup at FF, shift           +1,001.0     +1,001.0
hold at FF, func and shift   +20.5        +20.5
hold at SS, func and shift   +29.6        +29.6
clock skew (sign-off)        20.2         20.2
============================ ============ ============

The worst paths are release 2.1's; the change's own ends keep far more (the design
review's table in doc/design_review.rst, release 2.2 column: read data bit 1
setup +455.0 at SS and hold +65.1 at FF, clock gate enables +385.7 and +130.3,
the freeze flop +613.4 and +60.9, the stitch after it +9,810.3 in shift and +33.6).
The metal-only stage's own timing and the swapped revision (setup +35.9 ps at SS on
the flow's constraints, hold +27.8 at SS and +24.1 at FF with every pair swapped)
match release 2.1's final stage.

Equivalence
-----------

- ``make equiv-2.2``: the netlist synthesized from the patched RTL copy
  (43,469 cells) and 2.2's final netlist, each proved equal to the reference of
  the patched RTL: equivalent, both.
- The sign-off command's ``equiv`` (final netlist against the synthesized one) and
  ``rtl`` (against the patched RTL): 6 of 6 items each, the spare flop matched to
  the RTL's freeze register.
- ``make equiv-revision`` on 2.2 (``make own-2.2``): 2.2's final netlist with every
  revision pair swapped proved equal to the patched RTL with revision 0xFD.

Bench
-----

The bench patch (eco/counter-freeze/bench.patch, written from the specification
apart from the RTL patch) makes the model hold the freeze bit
and the edge rule, and adds ``test=counter_freeze``, which takes the place of
``test=random +seed=2`` in release 2.2's list of twelve runs, the bench's maximum.
It first runs all of ``test=random`` with seed 2 (the same calls and checks, ending
at the same cycle with the same 800 reports), then freezes, reads every counter
twice, runs jobs to completion while frozen, unfreezes, clears while frozen (0x3),
clears and unfreezes (0x1), resets the register port and the core while frozen,
under live traffic. For each of 37 writes it computes W from the pins and counts
the rows, jobs and reports taken at every edge; the engine counters must equal
the events that the rule counts, to the edge, and events fell at W, W + 1, W + 2
and W + 3 (26 to 37 per kind and edge). The pipe counters can be bracketed only,
from outside.

On release 2.1's RTL (``rtl/``, the patched bench, ``+revision=1``) the run fails::

    [118853000] ERROR frozen under traffic: pipe 0 instructions issued read 26079, then 26704 while frozen
    [118853000] ERROR frozen under traffic: pipe 0 jobs started read 776, then 1268 while frozen
    [118853000] ERROR frozen under traffic: pipe 0 jobs retired read 801, then 1281 while frozen
    [118933000] ERROR counter control after a write of 0x2: read 00000000 from 0000000c, expected 00000002
    BENCH FAIL frozen under traffic: pipe 0 instructions issued read 26079, then 26704 while frozen (53 errors)

On 2.2's RTL every run passes with ``+revision=2`` (``make bench-2.2``: bench 16 of
16, the twelve runs 7.2 s together). The sign-off command's mutants caught 30 of 30
and 20 of 20 with one mutant on the patched lines (the bit stuck at 0, caught by
``counter_freeze``); 15 mutants of the patched lines made by hand (each clock gate
without the term, the term inverted, the clear gated by the bit, the bit one edge
late and early, three wrong read-backs, reset value 1, reset lost, the write taking
bit 0, stuck at 0 or only setting) were all caught by ``counter_freeze``. Coverage
707 of 707 lines and 283 of 283 branches.

The design review found that the bench cannot see the edge rule on the pipe
counters (a pipe 0 bank one edge late passed ``counter_freeze``). The review's
directed run, which forces the counters' event inputs at W - 1 to W + 4 of each
kind of write, is now an own check (``make freeze-edges-2.2``) on the patched RTL
and the final netlist; it catches that fault and the planted one.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on the working build of a808784:
``SIGNOFF PASS rxe: 29 passed`` on release 2.1's layout and ``SIGNOFF PASS rxe_2_2:
30 passed`` on release 2.2's, the faults check 1 of 1 (the planted freeze-bit fault,
the bit taking bit 0 of the word, failed the bench). ``frozen`` passed 5 of 5 with
``[frozen]`` starting at 2.1's final layout and keeping base_layers, ports, pins,
pin_order and outline; the goals give cells added, moved, resized and removed 0 and
nets rerouted 46. The own checks passed on both layouts: spare check (on 2.2 with
its change list, 21 used), scan shift on 8 chains, four-state on RTL and netlist,
floorplan, boundary within 8 ps, scan enable, hold report, port margins, the
revision-swapped proof, and on 2.2 the spare-use report, the GDS comparison and the
directed freeze run. The release build is recorded in runs/release-2.2.rst.

Run time
--------

The metal-only stage took 29 s (its routing session 7 s); ``make layout-2.2``
with GDS, views and the revision lines about 3 minutes; the sign-off run on 2.2's
layout about 20 minutes, as on 2.1's; the GDS comparison 4 minutes. The whole
``make signoff`` of the working build, both layouts judged, took about 50 minutes.
