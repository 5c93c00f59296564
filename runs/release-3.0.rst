Release 3.0
===========

Release 3.0 of rxe is commit 83462dd: a new base, built from ``rtl/`` through every
stage, with release 2.2's counter freeze folded into the RTL and the bench (the
bench is release 2.2's, held in the lock), revision 0x03, and the power that release
2.2 spent for nothing recovered at its causes: storage clocked only when written,
each SRAM's clock behind a gate opened by its access, and a leakage stage after
routing. runs/power-recovery.rst records the power by part and unit, each fix and
each attempt; doc/design_review.rst records the review of the change (P1 to P6).

A fresh clone of 83462dd, beside the locked limits, with an empty build folder and
an empty HOME, ran ``make signoff`` and then ``signoff run signoff/rxe.toml
--release`` with an output folder of its own. The sign-off record (runs/signoff.csv)
was written by ``make signoff SIGNOFF_FLAGS=--record`` on the working build of
commit 13d81cc, whose RTL, bench, scripts and constraints equal the release's, and
committed before the release commit (7e183e6), so that the release build wrote
nothing into its checkout. No bench or sign-off item fails, so the project keeps no
signoff/pending rows.

Build and sign-off
------------------

``make signoff`` took 21 minutes 31 seconds of wall time on 15 cores, with every
stage run once: the platform copy, synthesis of rtl/ at 1.111 ns (40,624 cells),
its equivalence proof, floorplan, placement with the spares (715 in 55 clusters, two
within 15 um of the register core's and of the counters' registers), clock trees
with the ten SRAM clock gates on the macro branch, routing, the ECO stage, the
leakage stage (28,408 cells to RVT, 4,320 taken back, no path under 100 ps with a
moved cell, the synchronizers' first flops kept), fill, GDS, the three timing views
and the equivalence proof of the final netlist. The sign-off command then judged the
layout with signoff/rxe.toml::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 27 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  grid         7 of 7 items passed, 44 s
    PASS  design       14 of 14 items passed, 44 s
    PASS  equiv        6 of 6 items passed, 140 s
    PASS  bench        16 of 16 items passed, 179 s
    PASS  lvs          7 of 7 items passed, 199 s
    PASS  parasitics   3 of 3 items passed, 210 s
    PASS  electrical   13 of 13 items passed, 210 s
    PASS  slack        36 of 36 items passed, 212 s
    PASS  corners      11 of 11 items passed, 212 s
    PASS  crossings    11 of 11 items passed, 213 s
    PASS  rtl          6 of 6 items passed, 347 s
    PASS  coverage     3 of 3 items passed, 348 s
    PASS  macros       11 of 11 items passed, 505 s
    PASS  routing      6 of 6 items passed, 640 s
    PASS  gatesim      24 of 24 items passed, 675 s
    PASS  drc          3 of 3 items passed, 679 s
    PASS  exceptions   3 of 3 items passed, 724 s
    PASS  constrained  19 of 19 items passed, 724 s
    PASS  clocks       16 of 16 items passed, 724 s
    PASS  sdc          21 of 21 items passed, 725 s
    PASS  power        4 of 4 items passed, 725 s
    PASS  mutants      2 of 2 items passed, 737 s
    PASS  ir           2 of 2 items passed, 804 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       3 of 3 items passed, 119 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rxe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The planted faults (revision bit, freeze bit, report FIFO slot 3's gate held
closed) each failed the bench (``faults``, 3 of 3), the goals held (``power_mw``
47.146 at most 52.0, ``power_outside_macros_mw`` 9.30 at most 10.4), and the
figures matched the record (20 of 20). The own checks passed::

    SPARE CHECK PASS
    SCAN PASS 8 chains
    XCHECK PASS                                        (RTL and final netlist)
    check_floorplan: all checks passed on build/rxe/final/rxe.def
    PASS: view and flat agree within 8.0 ps on every boundary group at ss and ff
    prove.tcl: equivalent                              (revision swapped, 0xFC)
    FREEZE EDGES PASS, 74 cases                        (RTL and final netlist)
    directed freeze run caught tests/freeze/freeze_bit.patch: FREEZE EDGES FAIL, 38 failures in 74 cases
    directed freeze run caught tests/freeze/pipe_freeze_late.patch: FREEZE EDGES FAIL, 2 failures in 74 cases
    The total agrees with power_mw in build/signoff/report.json (47.15 mW).
    Share behind a gate: 78.0 %                        (gate duty bounds held)
    memory map: 10 macros written to build/handoff/memory_map.csv, equal to the README's table

Release run
-----------

``signoff run signoff/rxe.toml --release --out build/signoff-release`` in the same
clone, with the empty HOME, took 15 minutes 18 seconds. Every release bar held and
nothing was open (``report.json``: verdict PASS, release true, nothing left unrun).
Its verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 33 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  grid         7 of 7 items passed, 50 s
    PASS  design       14 of 14 items passed, 71 s
    PASS  crossings    11 of 11 items passed, 108 s
    PASS  equiv        6 of 6 items passed, 164 s
    PASS  lvs          7 of 7 items passed, 211 s
    PASS  parasitics   3 of 3 items passed, 216 s
    PASS  electrical   13 of 13 items passed, 217 s
    PASS  corners      11 of 11 items passed, 220 s
    PASS  slack        36 of 36 items passed, 220 s
    PASS  bench        16 of 16 items passed, 372 s
    PASS  macros       11 of 11 items passed, 407 s
    PASS  coverage     3 of 3 items passed, 520 s
    PASS  rtl          6 of 6 items passed, 522 s
    PASS  routing      6 of 6 items passed, 620 s
    PASS  power        4 of 4 items passed, 638 s
    PASS  drc          3 of 3 items passed, 720 s
    PASS  gatesim      24 of 24 items passed, 721 s
    PASS  ir           2 of 2 items passed, 770 s
    PASS  mutants      2 of 2 items passed, 772 s
    PASS  exceptions   3 of 3 items passed, 775 s
    PASS  constrained  19 of 19 items passed, 775 s
    PASS  clocks       16 of 16 items passed, 775 s
    PASS  sdc          21 of 21 items passed, 775 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       3 of 3 items passed, 138 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rxe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Manifest
--------

``make handoff`` wrote the hand-off set from the final database. Its manifest names
the release commit with no uncommitted change, and every checksum equals the
working build's (13d81cc's build)::

    rxe hand-off set
    commit 83462ddf27cc2f044621d206d5d5d7d611acdd01
    sign-off PASS (build/signoff/report.json)
    
    6adf1bf9b6439d9694945b78dd2f80ea7e41d11a96d3f336f69988029eb120d9  rxe.gds
    f1cfb1ef3efe126e308baa8c0748003136503e6286c0304030168b1433a5fd99  rxe.lef
    d84c55a07fcdee62359754a6dd626692780bc9c7d35149e8d1522acbbcd6fb06  rxe.v
    13f7b49cb3fd143b02005787995c83cbe6cd9e4553b11a6492d2627f4a86e851  rxe_power.v
    d6833b0846430faed7a7f2da878ede37473490b1cc692077bc3843b2d382c799  rxe_ss.spef
    d6833b0846430faed7a7f2da878ede37473490b1cc692077bc3843b2d382c799  rxe_tt.spef
    d6833b0846430faed7a7f2da878ede37473490b1cc692077bc3843b2d382c799  rxe_ff.spef
    92c10e97f9f141949c19ba60d23698bb322bfbfa465b4fd19bbb634165460355  rxe_ss.lib
    844bef11e55e37f263f860112f6016aa2cda8ec8d4edc801dc380245feba5e5d  rxe_tt.lib
    9141e9d75b5ed27e6b19fd59b410e4fb247132a4eb1de685d5197e0dd44aab71  rxe_ff.lib
    95943b436bbdddd9afc5d3c8a7ad2364a9f76546c259025120e0baa6784a5470  rxe_func.sdc
    85196990a86d7d5e007187caa94f9fef48d52a58f3eb80d97285b9a4892bbea7  rxe_shift.sdc
    76d2ee069878a490cbc72e3fc3b37dedfda6ece2ab51b2ac582d9355bacd16b4  scan_chains.txt
    27082cb04d40c33c7a1b4d6aaefa71778ff55262a3be621db012b9cefe6920ac  memory_map.csv

The three SPEF files are one file: the kit has one set of RC rules for every corner,
as in releases before.

Revision rehearsal
------------------

``make rehearsal`` on the working build's final layout (equal to the release's) set
revision 0x04 through the metal-only stage: the change list of
``scripts/revision_changes.tcl`` (3 bits, 5 reader pins), 5 pins moved, 6 nets
rerouted, 0 of 137,915 instances (82,010 fill) and 52,045 held nets differing, no
open, 0 router violations, 0 failing ends (setup at SS +49.5 ps, hold at FF +23.9 ps
with every pair swapped, in the stage's own timing); the copy's final netlist
proved ``equivalent`` to the RTL at 0x04; its GDS against the base's: 8 of 47
layers differ, all metal and via (M2 to M5, V1 to V4), ``GDS COMPARE PASS``.

Against release 2.2
-------------------

Figures of the sign-off runs (release 2.2: its release build; release 3.0: this
build, equal to the working build's):

================================== ================ ================
figure                             release 2.2      release 3.0
================================== ================ ================
setup at SS, func / shift          +70.2 / +878.1   +71.9 / +819.2
setup at FF, func / shift          +258.5 /         +257.1 / +978.0
                                   +1,001.0
hold at FF, func / shift           +20.5 / +20.5    +21.7 / +20.6
hold at SS, func and shift         +29.6            +36.7
clock skew (sign-off)              20.2 ps          37.9 ps
port skew (func, SS)               10.7 ps          16.6 ps
power, sustained workload          61.07 mW         47.15 mW
  SRAMs, stated                    21.42            21.42
  SRAMs, their model               25.79            16.43
  flip-flops and clock gates       7.63             4.55
  clock tree                       4.12             2.86
  other logic                      2.11             1.89
power outside the macros           13.86 mW         9.30 mW
leakage (macros 1.29 of it)        1.36 mW          1.31 mW
static IR drop                     0.71%, 4.9 mV    0.64%, 4.5 mV
synthesized cells                  43,307 (2.1)     40,624
cell area                          8,764.9 um2      8,432.2 um2
clock gates                        51               117
flops behind a gate                6,096 (51.3%)    9,274 (78.0%)
hold cells                         3,276            3,762
SLVT share                         2.8%             0.3% (RVT 83.6%)
spare cells                        741 (21 used)    715, 55 clusters
wire length                        585,573 um       566,917 um
issue rate, reissue                1.834, 7         1.834, 7
revision                           0x02             0x03
================================== ================ ================

Worse figures and their causes. Setup in the shift mode (+819.2 against +878.1 ps)
and at FF in the functional mode (+257.1 against +258.5) are other paths of a new
layout, far above the margin. Clock skew at the registers rose from 20.2 to 37.9 ps
and port skew from 10.7 to 16.6 ps: 66 new gated branches, each a gate with its own
small tree, which the tree builder balances coarsely against the free branches
(the plan's section Clock gating and leakage). Hold repair placed 486 more cells;
the wider skew is the likely cause, not isolated. The spares are 26 fewer (715 in 55
clusters against 741 in 57): the control-register points follow the new placement,
which gave fewer of them, while two clusters now sit by the register core and two
by the counters (not isolated further); they are 1.8% of the synthesized cells. The clock's insertion delay grew by about 60 ps at SS
(405.7 against 347.3 ps), since the register tree waits behind seven delay buffers
for the SRAMs' 75 ps lead at FF, which the gates' delay had shortened; the port
budgets count from that mean arrival and are met.

CI
--

``.ci/run`` on a clean clone of 83462dd with an empty HOME passed in 8 minutes 30
seconds (``make ci``: the sign-off command's lock, design, bench, mutants and
coverage, the power scripts' check, synthesis and placement with their proofs and
checks, and the early sign-off run).
