Release 3.2
===========

Release 3.2 of rxe is commit 5263dc6: a new base, built from ``rtl/`` through every
stage, in which a choice point holds the captures that go with its offset (those
from before the instruction for a push of ``e``, those after it for E_REP's push of
``e'``), the register tree's delay stages stand at the clock port, and the revision
is 0x05. The bench is the corrected one of the signoff lock. It is not signed off:
the goal on the power outside the macros (9.4 mW) stands open in signoff/pending at
9.669 mW, so ``make signoff`` ends SIGNOFF OPEN. The clock skew goal, open in
release 3.1, is met at 18.9 ps. runs/clock-tree.rst ("Release 3.2's tree") compares
the two bases' clock trees.

The sign-off record (runs/signoff.csv) was written by ``make signoff
SIGNOFF_FLAGS=--record`` on the working build of commit 188bf3c, whose RTL, bench,
scripts and constraints equal the release's, and committed before the release
commit (7bef967). That run ended SIGNOFF FAIL on the goals check alone, since
signoff/pending then named the skew goal, which the build meets, and not the goal
outside the macros; 0936b6e moved the row.

The bench before and after the change
-------------------------------------

The twelve runs of design.json, with the corrected bench and cases, in the
simulator: on the RTL before the change (commit 66f3517 with the bench copied in,
told revision 4), ``test=smoke`` failed on job 20 (capture 1 read 4 for 3),
``test=backpressure +seed=3`` on job 86 and ``test=backpressure +seed=4`` on job 11,
all on captures, and the other nine passed; on the changed RTL all twelve passed.

Build and sign-off
------------------

A fresh clone of 5263dc6 with an empty build folder and an empty HOME ran ``make
signoff`` in 20 minutes 14 seconds of wall time on 15 cores, with every stage run
once: the platform copy, synthesis of rtl/ at 1.111 ns (40,800 cells), its
equivalence proof, floorplan, placement with the spares (689 in 53 clusters, two
within 15 um of the register core's and three of the counters' registers), clock
trees (three delay stages at the clock port), routing, the ECO stage, the leakage
stage, fill, GDS, the three timing views and the equivalence proof of the final
netlist. The clone stood where the signoff lock is not reachable from it, so that
run's lock check was not applicable; the working build's runs compared the lock (3
of 3) and the release run below, in the same clone moved beside the lock, compared
it too. The sign-off command judged the layout with signoff/rxe.toml::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         [no lock folder was reachable from the clone, so nothing was compared]
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 21 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  structure    7 of 7 items passed, 33 s
    PASS  grid         7 of 7 items passed, 35 s
    PASS  design       14 of 14 items passed, 36 s
    PASS  crossings    11 of 11 items passed, 95 s
    PASS  equiv        6 of 6 items passed, 122 s
    PASS  parasitics   3 of 3 items passed, 165 s
    PASS  electrical   13 of 13 items passed, 165 s
    PASS  corners      11 of 11 items passed, 166 s
    PASS  slack        36 of 36 items passed, 168 s
    PASS  lvs          7 of 7 items passed, 193 s
    PASS  bench        16 of 16 items passed, 220 s
    PASS  coverage     3 of 3 items passed, 292 s
    PASS  macros       11 of 11 items passed, 340 s
    PASS  rtl          6 of 6 items passed, 342 s
    PASS  routing      6 of 6 items passed, 420 s
    PASS  drc          3 of 3 items passed, 579 s
    PASS  gatesim      24 of 24 items passed, 613 s
    PASS  constrained  19 of 19 items passed, 629 s
    PASS  clocks       16 of 16 items passed, 629 s
    PASS  exceptions   3 of 3 items passed, 630 s
    PASS  sdc          21 of 21 items passed, 630 s
    PASS  power        4 of 4 items passed, 634 s
    PASS  mutants      2 of 2 items passed, 667 s
    PASS  ir           2 of 2 items passed, 710 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        8 of 9 items passed, 0 s
    PASS  faults       4 of 4 items passed, 112 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN rxe (not signed off): 28 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels

The one open item is the goal ``power_outside_macros_mw``: 9.6692 against at most
9.4, listed in signoff/pending. The planted faults (revision bit, freeze bit, a FIFO
slot's gate held closed, a payload bank's compare enable) each failed the bench
(``faults``, 4 of 4), ``power_mw`` held at 44.713 (at most 45.0), ``clock_skew_ns``
at 0.018882 (at most 0.0202), and the figures matched the record (20 of 20). The own
checks passed::

    SPARE CHECK PASS
    SCAN PASS 8 chains
    XCHECK PASS                                        (RTL and final netlist)
    check_floorplan: all checks passed on build/rxe/final/rxe.def
    PASS: view and flat agree within 8.0 ps on every boundary group at ss and ff
    PASS: 3230 hold cells, within the bound of 3276
    prove.tcl: equivalent                              (revision swapped)
    FREEZE EDGES PASS, 74 cases                        (RTL and final netlist)
    directed freeze run caught tests/freeze/freeze_bit.patch: FREEZE EDGES FAIL, 38 failures in 74 cases
    directed freeze run caught tests/freeze/pipe_freeze_late.patch: FREEZE EDGES FAIL, 2 failures in 74 cases
    PASS: skew_ss is 17.2 ps, within its bound of 20.2 ps
    PASS: skew_ff is 15.3 ps, within its bound of 20.2 ps
    PASS: insertion is 315.2 ps, within its bound of 347.3 ps
    PASS: port_skew is 5.9 ps, within its bound of 10.7 ps
    clock bounds: listed misses none
    PAYLOAD READS PASS, 894 jobs reported, 7678 compares checked, offsets 0-15 16/16 and 16-31 16/16 of every row on pipes 0/1, 53218 bytes checked
                                                       (RTL, synthesized and final netlists)
    directed payload read run caught tests/payload/wrong_bank.patch: PAYLOAD READS FAIL, 692 failures
    The total agrees with power_mw in build/signoff/report.json (44.71 mW).
    Share behind a gate: 78.0 %                        (gate duty bounds held)
    memory map: 10 macros written to build/handoff/memory_map.csv, equal to the README's table

Release run
-----------

``signoff run signoff/rxe.toml --release --out build/signoff-release`` in the same
clone, moved beside the signoff lock, with the empty HOME, took 15 minutes 20
seconds. A release run counts an open item as a failure, so the open goal outside
the macros fails it (``report.json``: verdict FAIL, release true); every other
check passed, the lock's included. Its verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 27 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  grid         7 of 7 items passed, 43 s
    PASS  design       14 of 14 items passed, 60 s
    PASS  crossings    11 of 11 items passed, 91 s
    PASS  equiv        6 of 6 items passed, 147 s
    PASS  lvs          7 of 7 items passed, 180 s
    PASS  parasitics   3 of 3 items passed, 196 s
    PASS  electrical   13 of 13 items passed, 197 s
    PASS  corners      11 of 11 items passed, 197 s
    PASS  slack        36 of 36 items passed, 198 s
    PASS  macros       11 of 11 items passed, 263 s
    PASS  rtl          6 of 6 items passed, 265 s
    PASS  bench        16 of 16 items passed, 379 s
    PASS  coverage     3 of 3 items passed, 408 s
    PASS  routing      6 of 6 items passed, 524 s
    PASS  drc          3 of 3 items passed, 594 s
    PASS  gatesim      24 of 24 items passed, 616 s
    PASS  mutants      2 of 2 items passed, 679 s
    PASS  power        4 of 4 items passed, 695 s
    PASS  ir           2 of 2 items passed, 770 s
    PASS  constrained  19 of 19 items passed, 798 s
    PASS  clocks       16 of 16 items passed, 798 s
    PASS  exceptions   3 of 3 items passed, 798 s
    PASS  sdc          21 of 21 items passed, 798 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        8 of 9 items passed, 0 s
    PASS  faults       4 of 4 items passed, 116 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL rxe (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels

Manifest
--------

``make handoff`` wrote the hand-off set from the final database. Its manifest names
the release commit with no uncommitted change, and every checksum equals the
working build's (188bf3c's build)::

    rxe hand-off set
    commit 5263dc6fc4ab338c68fc09123c7548ce9b012335
    sign-off OPEN (build/signoff/report.json)
    
    cc77187962987c7b3b7875b88eedba7dd00f63e407caa27cafb94a5fef45c868  rxe.gds
    02904a96772f87f7ac8acf99a4e3a67eb48a6b83afb7f89f2bf1b65be5d0425b  rxe.lef
    6ae8c1f3df798e656cb1f3be9b5cdb2c02216ccd5ba9e4a0048a70bff947621c  rxe.v
    927c4dcd25a52297587e822d115fa89987554399a2a8b19506e2236a6203426c  rxe_power.v
    9be09173454f511d7d8eb9007987da465b8a2d5e89e1a725441ceac3c40baeb6  rxe_ss.spef
    9be09173454f511d7d8eb9007987da465b8a2d5e89e1a725441ceac3c40baeb6  rxe_tt.spef
    9be09173454f511d7d8eb9007987da465b8a2d5e89e1a725441ceac3c40baeb6  rxe_ff.spef
    1e9f8bea95df46c021926c70f43e29e7b7ddf1830f296d8aff32002c444e986f  rxe_ss.lib
    44f1d58dcab5ccee653e59e578823b11cbae43de14c56c37b4bb896f50c4563b  rxe_tt.lib
    75d974354c66d7c9bf79d4efe8364919dc322190de4e06904d4a041bf09e39fc  rxe_ff.lib
    98710d5d975ef2f3e75935c0faf9a5157b3cf9f1b4a3302a1862607bcf1debf2  rxe_func.sdc
    a102dab399cd2887905561d7373f52adf9934e2d968ae3ce788f6944d51f7c50  rxe_shift.sdc
    5316fb9d787aaff7e4f6c93f947b716b70ba7e23ba701fb660f64cf4602e8232  scan_chains.txt
    27082cb04d40c33c7a1b4d6aaefa71778ff55262a3be621db012b9cefe6920ac  memory_map.csv

The three SPEF files are one file: the kit has one set of RC rules for every corner.

Revision rehearsal
------------------

``make rehearsal`` on the working build's final layout (equal to the release's) set
revision 0x06 through the metal-only stage: 3 pins moved, 4 nets rerouted, 0 of
139,254 instances (83,940 fill) and 51,479 held nets differing, no open, 0 router
violations, 0 failing ends (setup at SS +16.2 ps, hold at FF +23.9 ps with every
pair swapped, in the stage's own timing); the copy's final netlist proved
``equivalent`` to the RTL at 0x06; its GDS against the base's: 10 of 47 layers
differ, all metal and via (M2 to M6, V1 to V5), ``GDS COMPARE PASS``.

Against release 3.1
-------------------

Figures of the sign-off runs (release 3.1: its release build; release 3.2: this
build, equal to the working build's):

================================== ================ ================
figure                             release 3.1      release 3.2
================================== ================ ================
setup at SS, func / shift          +33.3 / +808.9   +91.0 / +828.0
setup at FF, func / shift          +235.8 / +972.3  +253.5 / +981.4
hold at FF, func / shift           +21.7 / +21.7    +21.5 / +21.5
hold at SS, func and shift         +25.2            +39.1
clock skew (sign-off)              29.7 ps          18.9 ps
clock skew at SS / FF (own)        24.0 / 28.0      17.2 / 15.3
port skew (func, SS)               7.6 ps           7.4 ps
mean insertion at SS (own)         356.2 ps         351.9 ps
register tree delay stages         5                3
macros' lead at FF, least          90.5 ps          100.0 ps
hold cells                         3,246            3,230
power, sustained workload          44.41 mW         44.71 mW
  SRAMs, stated                    21.42            21.42
  SRAMs, their model               13.62            13.62
  flip-flops and clock gates       4.51             4.53
  clock tree                       2.95             3.24
  other logic                      1.91             1.91
power outside the macros           9.37 mW          9.67 mW
leakage (macros 1.29 of it)        1.31 mW          1.31 mW
static IR drop                     0.56%, 3.9 mV    0.60%, 4.2 mV
timing views against flat          3.1 ps           3.5 ps
synthesized cells                  40,682           40,800
cell area                          8,321.5 um2      8,392.3 um2
clock gates                        117              117
flops behind a gate                9,274 (78.0%)    9,274 (78.0%)
payload bank gate duty             0.682 to 0.698   0.682 to 0.698
SLVT share                         0.5%             0.2%
spare cells                        650, 50 clusters 689, 53 clusters
wire length                        558,247 um       573,079 um
issue rate, reissue                1.834, 7         1.834, 7
revision                           0x04             0x05
================================== ================ ================

Worse figures and their causes. The power outside the macros rose 0.30 mW, over
the goal, and the clock tree's power 0.29 mW: with 3.1's settings the tree builder
made this base's register tree of 1,279 buffers and 897 leaves where 3.1's had 762
and 622, with 16% more tree wire (runs/clock-tree.rst, "Release 3.2's tree"); the
same tree brought the skew under its goal. The wire length rose 2.7% with it. Hold
at FF is 0.2 ps lower, within the 20 ps margin. The timing views and flat timing
differ by 3.5 ps at most (``reg_`` outputs at SS), within the 8 ps tolerance.

CI
--

``.ci/run`` on a clean clone of 5263dc6 with an empty HOME passed in 6 minutes 57
seconds (``make ci``: the sign-off command's design, bench, mutants and coverage, the
power scripts' check, synthesis and placement with their proofs and checks, and the
early sign-off run).

Mutants and coverage. The sign-off run drew 20 mutants for ``control``, of which one
survived: mutant 104, ``~rd_offset[4]`` stuck at 1 in ``low_read``, which reads the
low payload bank on every compare (power only), listed with its test in the
README's open items; all of ``all``'s mutants were caught. Coverage: 100% of lines
and branches.
