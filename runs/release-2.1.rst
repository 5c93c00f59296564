Release 2.1
===========

Release 2.1 of rxe is commit 1ead283: the 900 MHz part of release 2.0 with spare
cells and a revision number that metal alone can change in its base layers. It adds
a read-only revision register (0x0010, reading 0x01) whose eight bits each come from
a pair of tie cells, 741 spare cells in 57 clusters placed after the first global
placement, the hold repair and proofs that make every revision value safe, output
drivers at their ports, and the metal-only ECO stage, rehearsed on a copy of this
layout (runs/metal-eco-rehearsal.rst). The RTL changed only for the revision
register; doc/design_review.rst records the review of that change and of the spare
plan, with its findings, fixes and tests.

A fresh clone of 1ead283, beside the locked limits, with an empty build folder and
an empty HOME, ran ``make signoff`` and then ``signoff run signoff/rxe.toml
--release`` with an output folder of its own. The figures of the sign-off record
(runs/signoff.csv) were written by ``make signoff SIGNOFF_FLAGS=--record`` on the
working build of commit 5c3c7dd, whose RTL, bench, scripts and constraints equal the
release's, and committed before the release commit (ab8e0d7, with the rehearsal's rows in 0aad19c), so that the release
build wrote nothing into its checkout. No bench or sign-off item fails, so the
project keeps no signoff/pending rows.

Build and sign-off
------------------

``make signoff`` took 17 minutes 46 seconds of wall time on 15 cores, with every
stage run once: the platform copy, synthesis of rtl/ at 1.111 ns, its equivalence
proof, the flow from floorplan to the final layout with the spare check, GDS and
three timing views, the equivalence proof of the final netlist, then the sign-off
run (682 s), the own checks and the hand-off set. Both proofs printed
``equivalent``. The sign-off run compared its figures with the committed record
(``record``, 19 of 19) and planted the revision-bit fault, which the bench caught
(``faults``, 1 of 1). Its verdict lines::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 26 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  design       14 of 14 items passed, 41 s
    PASS  grid         7 of 7 items passed, 43 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  crossings    11 of 11 items passed, 97 s
    PASS  equiv        6 of 6 items passed, 104 s
    PASS  bench        16 of 16 items passed, 128 s
    PASS  coverage     3 of 3 items passed, 177 s
    PASS  electrical   13 of 13 items passed, 190 s
    PASS  parasitics   3 of 3 items passed, 192 s
    PASS  slack        36 of 36 items passed, 193 s
    PASS  corners      11 of 11 items passed, 193 s
    PASS  lvs          7 of 7 items passed, 204 s
    PASS  rtl          6 of 6 items passed, 223 s
    PASS  macros       11 of 11 items passed, 328 s
    PASS  routing      6 of 6 items passed, 412 s
    PASS  drc          3 of 3 items passed, 524 s
    PASS  power        4 of 4 items passed, 538 s
    PASS  mutants      2 of 2 items passed, 618 s
    PASS  gatesim      24 of 24 items passed, 627 s
    PASS  ir           2 of 2 items passed, 663 s
    PASS  clocks       16 of 16 items passed, 681 s
    PASS  constrained  19 of 19 items passed, 681 s
    PASS  exceptions   3 of 3 items passed, 681 s
    PASS  sdc          21 of 21 items passed, 682 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 97 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rxe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS: view and flat agree within 8.0 ps on every boundary group at ss
    PASS: view and flat agree within 8.0 ps on every boundary group at ff

Against release 2.0, ``faults`` is new, so 30 checks pass where release 2.0 passed
29. The own checks that followed passed::

    SPARE CHECK PASS
    scan shift simulation passed: 8 chains, 0 notes
    four-state check passed on rtl
    four-state check passed on build/rxe/final/rxe.v
    check_floorplan: all checks passed on build/rxe/final/rxe.def
    PASS: view and flat agree within 8.0 ps on every boundary group at ss
    PASS: view and flat agree within 8.0 ps on every boundary group at ff
    prove.tcl: equivalent (build/rxe/revision-swapped/run)
    memory map: 10 macros written to build/handoff/memory_map.csv, equal to the README's table

The spare check found the 757 spare and revision cells as placement put them down,
627 spare gates tied with open outputs, 57 spare flops clocked and chained, and
revision 0x01. The scan chains hold 1,684 or 1,685 flops (chains 0 to 6) and 86
(chain 7). The scan enable report gave setup +4,776.5 ps and hold +28.4 ps in the
shift mode, the hold repair report 3,276 hold cells, and the boundary check a
largest difference of 4.1 ps. The DRC ran the kit's deck on 76 of the die's 380
windows, as in the releases before.

Release run
-----------

``signoff run signoff/rxe.toml --release --out build/signoff-release`` in the same
clone, with the empty HOME, took 15 minutes 52 seconds. Every release bar held and
nothing was open (``report.json``: verdict PASS, release true, nothing left out).
Its verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 35 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  grid         7 of 7 items passed, 56 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  crossings    11 of 11 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 196 s
    PASS  macros       11 of 11 items passed, 197 s
    PASS  parasitics   3 of 3 items passed, 271 s
    PASS  rtl          6 of 6 items passed, 271 s
    PASS  electrical   13 of 13 items passed, 272 s
    PASS  slack        36 of 36 items passed, 274 s
    PASS  corners      11 of 11 items passed, 274 s
    PASS  lvs          7 of 7 items passed, 287 s
    PASS  bench        16 of 16 items passed, 440 s
    PASS  coverage     3 of 3 items passed, 476 s
    PASS  gatesim      24 of 24 items passed, 710 s
    PASS  drc          3 of 3 items passed, 739 s
    PASS  power        4 of 4 items passed, 744 s
    PASS  routing      6 of 6 items passed, 791 s
    PASS  mutants      2 of 2 items passed, 795 s
    PASS  ir           2 of 2 items passed, 839 s
    PASS  constrained  19 of 19 items passed, 855 s
    PASS  clocks       16 of 16 items passed, 855 s
    PASS  exceptions   3 of 3 items passed, 855 s
    PASS  sdc          21 of 21 items passed, 856 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 90 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rxe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Manifest
--------

The hand-off manifest of the release build names the release commit with no
uncommitted change, and every checksum equals that of the working build of
5c3c7dd::

    rxe hand-off set
    commit 1ead283e5b03b4414f377895ebb9ae5fdd7885f3
    sign-off PASS (build/signoff/report.json)

    dc61130c0f988f11b43e62013ea74d0f59e9a875216bd94d2325b9d49df77ebf  rxe.gds
    7ead9ffabed1744dc5f1737a04e3d8bd7269ac5c7cb55717b8c0a5c54507855f  rxe.lef
    b46beff8aa64d427f06bd96c80d5cf8926eef89f05ca93c5a1aa297f124bdf4d  rxe.v
    23eebfff2200c486522c6ac046b3cda8facdd0e9c864665685247d92ef4b21ef  rxe_power.v
    bc098230c4a72417ce744ac1732c183c4edd66cfbfa315a9f83a4a1dcd124da6  rxe_ss.spef
    bc098230c4a72417ce744ac1732c183c4edd66cfbfa315a9f83a4a1dcd124da6  rxe_tt.spef
    bc098230c4a72417ce744ac1732c183c4edd66cfbfa315a9f83a4a1dcd124da6  rxe_ff.spef
    2a4d0a35b99a60f055f239f1ca214696c3e1429726a75ea8c31d1e0a08c3e478  rxe_ss.lib
    5b13f33c75f40d0fb331ba2cb653b63ceeb98878d3257f9d33e5c04cef4bfd6b  rxe_tt.lib
    3029b2dff727fa80008f930f76ffef0883c4b9e22a098d715eb7ddec97f9048e  rxe_ff.lib
    ce4b2e82b2ebac37b76ade6347218e305808285c169b4c31ddc5270318dd5508  rxe_func.sdc
    9e948a14c65509002e6ab522c96385ef76dd8132b86d852d8734a3e6017b7e21  rxe_shift.sdc
    f1702f9716d4eb91a9ba3cd016e6d8b1f97f465e6c49667f1ed40dd04463ffb3  scan_chains.txt
    45d5016b31798c0efa924e82174150bdefaf36deb709edfdbf5e45bce6a63f54  memory_map.csv

Figures against release 2.0
---------------------------

Release 2.0 from its release record; release 2.1 from this release build, whose
figures equal the working build's. Slack is the sign-off command's, clock figures
are from ``scripts/clock_report.tcl`` on the final parasitics, cell counts and the
threshold mix from the final stage's report, hold cells from the hold repair report.

=================================== ======================= =======================
figure                              release 2.0 (03009d9)   release 2.1 (1ead283)
=================================== ======================= =======================
core period                         1.111 ns                1.111 ns
setup at SS, func / shift           +62.8 / +793.6 ps       +70.2 / +878.1 ps
TNS at SS                           0                       0
hold at FF, func / shift            +22.1 / +22.1 ps        +20.5 / +20.5 ps
hold at SS, func / shift            +26.7 / +26.7 ps        +29.6 / +29.6 ps
clock skew at the registers         37.8 ps                 20.2 ps
(sign-off)
``clk`` at SS: least, mean, latest, 373.0, 386.6, 409.1,    337.3, 347.3, 358.3,
skew                                36.2 ps                 21.0 ps
``clk`` at FF: least, mean, latest, 221.3, 232.6, 253.6,    202.1, 210.7, 219.7,
skew                                32.3 ps                 17.6 ps
macro lead, least at SS / FF        151.7 / 87.8 ps         151.1 / 86.9 ps
synthesized cells                   43,262                  43,307
placed cells, no fill               52,410                  53,989: 53,248 logic and
                                                            741 spares
spare cells                         none                    741 in 57 clusters
                                                            (57 scan flops), 82.3 um2
hold cells                          3,301 (838 before a     3,276 (871 before a scan
                                    scan input)             input)
cell area                           8,596.3 um2             8,764.9 um2 (8,682.6
                                                            logic, 82.3 spares)
LVT / RVT / SLVT share              72.8 / 26.9 / 0.3%      70.6 / 26.6 / 2.8%
power, workload at TT               60.9 mW (leakage 1.3,   61.1 mW (leakage 1.36,
                                    SRAMs 47.2)             SRAMs 47.2)
IR drop, VDD / VSS                  0.59% / 0.60%           0.71% / 0.60%
utilization, routed                 54.8%                   55.3%
wire length                         539,849 um              585,210 um
issue rate, reissue                 1.832, 7                1.834, 7
bench runs                          12, access bound not    12, access bound asserted
                                    asserted at 1.111 ns    at 1.111 ns in every run
mutants                             30/30 and 20/20         30/30 and 20/20
=================================== ======================= =======================

Where release 2.1 reads worse, the cause:

* Hold at FF, +22.1 to +20.5 ps, still above the plan's 20 ps margin. The worst end
  is the ``reg_wdata[12]`` input into its holding flop, under the register port
  clock's 300 ps of hold uncertainty. The ECO stage repairs hold to 24 ps by its own
  extraction, which reads up to 3.5 ps higher than sign-off; no repair setting
  changed.
* Placed cells, +1,579: the 741 spares, 63 buffers that now stand at output ports
  whose drivers had moved far from their pins (the boundary check's fix), the
  revision logic, and the rest from placement and repair of the changed netlist.
  Cell area +168.6 um2 likewise, 82.3 of it the spares.
* SLVT, 163 to 1,498 cells (2.8%, the limit is 25%), and leakage 1.30 to 1.36 mW.
  Nearly all came from the setup repair after the clock tree (76 at placement,
  1,674 after that stage), on paths into pipe and loader registers. The cause was
  not isolated: that stage's inputs differ from release 2.0's in the placement of
  the loader and dispatcher (below), the output-port buffers and the spare flops
  on the tree.
* Wire length +8.4%, and with it IR drop on VDD (0.59 to 0.71%, limit 3%). Global
  placement of the changed netlist put the loader's and dispatcher's queues for
  pipe 0 beside pipe 0: the tenth percentile of their cells' x is 70 and 79 um,
  against 174 and 171 um in release 2.0, so the payload and descriptor wires from
  the north pins and the wires between the queues run further. The first 2.1
  layout, before the output-port buffers, had 589,140 um already. The placement
  settings are release 2.0's.
* Power +0.2 mW: the spare flops' clock pins (about 0.1 mW by the estimate in the
  plan) and the longer wires.

What stays open
---------------

As in release 2.0: the DRC deck on 76 of 380 windows and LVS of metal and vias
only; SRAM figures on typical-only views; the boundary check on the functional
mode's clocked ports; the reset-length run's uncovered cases. Closed with this
release: the bench asserts the register access bound at whatever period it runs,
so at 1.111 ns in every run. New with this release: the flow does not report the
distance from a cell to its nearest spare cluster; the spare check does not take a
change's list of used spares, and no rehearsal has used a spare cell; the cause of
the SLVT rise is not isolated.
