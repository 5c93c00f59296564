Release 1.1
===========

Release 1.1 of rxe is commit 8021d3b. A fresh clone of it, beside the locked
limits, with an empty build folder and an empty HOME, ran ``make signoff`` and then
``signoff run signoff/rxe.toml --release`` with an output folder of its own. The
figures of the sign-off record (runs/signoff.csv) were written by ``make signoff
SIGNOFF_FLAGS=--record`` on the working build of commit f0c1fc2, whose layout
scripts equal those of the release, and committed before the release build, so
that the release build wrote nothing into its checkout. What changed against
release 1.0, and why, is in runs/hold-repair.rst.

The lock now also holds the bench (tb/ and the test cases), which this release left
as it was; the sign-off run's ``lock`` check compared the locked files. No bench or
sign-off item fails, so the project keeps no tb/pending or signoff/pending rows.

Build and sign-off
------------------

``make signoff`` took 30 minutes 6 seconds of wall time on 15 cores, with every
stage run once: the platform copy, synthesis, both equivalence proofs, floorplan to
final stage with the ECO, GDS and the three timing views, then the sign-off run
(1,322 s), the own checks and the hand-off set. The sign-off run compared its
figures with the committed record (``record``, 19 of 19). Its verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 55 s
    PASS  size         2 of 2 items passed, 61 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  grid         7 of 7 items passed, 72 s
    PASS  design       14 of 14 items passed, 87 s
    PASS  bench        15 of 15 items passed, 134 s
    PASS  macros       11 of 11 items passed, 142 s
    PASS  coverage     3 of 3 items passed, 177 s
    PASS  equiv        6 of 6 items passed, 183 s
    PASS  crossings    11 of 11 items passed, 184 s
    PASS  electrical   13 of 13 items passed, 373 s
    PASS  parasitics   3 of 3 items passed, 378 s
    PASS  rtl          6 of 6 items passed, 379 s
    PASS  corners      11 of 11 items passed, 385 s
    PASS  slack        36 of 36 items passed, 388 s
    PASS  lvs          7 of 7 items passed, 423 s
    PASS  routing      6 of 6 items passed, 861 s
    PASS  gatesim      22 of 22 items passed, 1016 s
    PASS  drc          3 of 3 items passed, 1117 s
    PASS  mutants      2 of 2 items passed, 1146 s
    PASS  power        4 of 4 items passed, 1185 s
    PASS  constrained  19 of 19 items passed, 1296 s
    PASS  exceptions   3 of 3 items passed, 1296 s
    PASS  clocks       16 of 16 items passed, 1296 s
    PASS  sdc          21 of 21 items passed, 1297 s
    PASS  ir           2 of 2 items passed, 1322 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks that followed passed::

    SCAN PASS 8 chains
    four-state check passed on rtl
    four-state check passed on build/rxe/final/rxe.v
    PASS scan chains (8 chains, one clock each: 1676 1677 1677 1676 1677 1677 1677 84)
    PASS scan chain order (as scan_chains.txt lists it)
    check_floorplan: all checks passed on build/rxe/final/rxe.def
    PASS: view and flat agree within 8.0 ps on every boundary group at ss
    PASS: view and flat agree within 8.0 ps on every boundary group at ff
    memory map: 10 macros written to build/handoff/memory_map.csv, equal to the README's table

The scan enable report gave setup +4,754.2 ps and hold +37.6 ps in the shift mode
(worst of SS and FF, both at ``reg_clk`` flops), and the hold repair report 2,893
hold cells, 862 of them before a scan input. Its DRC, like the working build's,
ran the kit's deck on 76 of the die's 380 windows.

Release run
-----------

``signoff run signoff/rxe.toml --release --out build/signoff-release`` in the same
clone, with the empty HOME, took 24 minutes 58 seconds. Every release bar held and
nothing was open (``report.json``: verdict PASS, release true, nothing left out).
Its verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 61 s
    PASS  size         2 of 2 items passed, 69 s
    PASS  structure    7 of 7 items passed, 80 s
    PASS  grid         7 of 7 items passed, 84 s
    PASS  design       14 of 14 items passed, 96 s
    PASS  bench        15 of 15 items passed, 156 s
    PASS  macros       11 of 11 items passed, 179 s
    PASS  coverage     3 of 3 items passed, 186 s
    PASS  crossings    11 of 11 items passed, 226 s
    PASS  equiv        6 of 6 items passed, 271 s
    PASS  rtl          6 of 6 items passed, 320 s
    PASS  lvs          7 of 7 items passed, 409 s
    PASS  electrical   13 of 13 items passed, 428 s
    PASS  parasitics   3 of 3 items passed, 431 s
    PASS  corners      11 of 11 items passed, 432 s
    PASS  slack        36 of 36 items passed, 434 s
    PASS  gatesim      22 of 22 items passed, 941 s
    PASS  power        4 of 4 items passed, 956 s
    PASS  routing      6 of 6 items passed, 1032 s
    PASS  drc          3 of 3 items passed, 1086 s
    PASS  ir           2 of 2 items passed, 1106 s
    PASS  mutants      2 of 2 items passed, 1108 s
    PASS  exceptions   3 of 3 items passed, 1488 s
    PASS  constrained  19 of 19 items passed, 1489 s
    PASS  clocks       16 of 16 items passed, 1489 s
    PASS  sdc          21 of 21 items passed, 1490 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures against release 1.0
---------------------------

Release 1.0 from its release record; release 1.1 from this release build, whose
figures equal the working build's.

=================================== ======================= =======================
figure                              release 1.0 (4a427f8)   release 1.1 (8021d3b)
=================================== ======================= =======================
hold cells after the tree           6,578                   2,479
hold cells on global routes         9,694                   353
hold cells in the ECO               168                     29
hold cells before a scan input      14,044                  862
stitches with repair                11,084 of 11,813        210 of 11,813
placed cells, no fill               66,022                  52,812
cell area                           9,457.9 um2             8,588.0 um2
utilization, routed                 57.3%                   54.7%
setup at SS, func / shift           +168.9 / +318.4 ps      +132.7 / +132.7 ps
hold at FF, func / shift            +21.7 ps, worst of both +22.8 / +22.8 ps
hold at SS, func / shift            +24.2 ps, worst of both +26.5 / +26.5 ps
clock skew at the registers         30.3 ps                 43.7 ps
power, workload at TT               54.6 mW                 54.3 mW
IR drop, VDD / VSS                  0.47% / 0.53%           0.46% / 0.53%
synthesized cells                   44,345                  44,345
die                                 35,911.1 um2            35,911.1 um2
bench                               1.834, reissue 7        1.834, reissue 7
mutants                             30/30 and 20/20         30/30 and 20/20
coverage                            lines and branches 100% lines and branches 100%
boundary check                      5.7 ps at most          5.9 ps at most
=================================== ======================= =======================

The goal of under 1,000 hold cells before a scan input and under 6,000 in all is
met: 862 and 2,893. The chain order of the hand-off's ``scan_chains.txt`` is the
clock tree stage's and differs from release 1.0's.

Hand-off manifest
-----------------

``build/handoff/MANIFEST`` of the release build names the commit with no
uncommitted change::

    rxe hand-off set
    commit 8021d3b330e12fa769f69832765fd74e7a028a32
    sign-off PASS (build/signoff/report.json)
    
    eadbfa59e5ab725d9dad0e63cbf016a56211a68da23c2c4f401242f957016da7  rxe.gds
    92a26ce31e1f9297d25521d77aca4d8d67051b2d6053d3aa38e235f4f33a6363  rxe.lef
    94c497ad0ff7505897a85be101c1a41395e566db7d2530b10580df7e58311b14  rxe.v
    5f8b12cf7ef0d67f024ebb73d02a593818450893195debd9cfed298f434769c4  rxe_power.v
    ff9e3dfb0ac7d073a5690c560d3b7ab2471ef66fc2c4402488723c14c11d2bfd  rxe_ss.spef
    ff9e3dfb0ac7d073a5690c560d3b7ab2471ef66fc2c4402488723c14c11d2bfd  rxe_tt.spef
    ff9e3dfb0ac7d073a5690c560d3b7ab2471ef66fc2c4402488723c14c11d2bfd  rxe_ff.spef
    bb21d1f25d68964d591b62ae7e914f09a1a16e53754fa73c0dfaf8049d3a8ecc  rxe_ss.lib
    5d8fb52fcaec03f42b4c9ed6421eec292809d3fadaec4b93455b0d5828a624b2  rxe_tt.lib
    f724cf9ff1d4da613b57a76dad3e6abaf0504e07bd6fa82f3e9143cd39ef63ce  rxe_ff.lib
    3758fe9635772f49831e5023603c7530e94b752cdb3e069d9712ffee11cce3e4  rxe_func.sdc
    7da4a9aaf2b9436de6bbfab6349893e3f1d2ca7fda06674e606839e4ad33ceea  rxe_shift.sdc
    230036da6e8ef7f32a32c780fb240a52ef9b4be3151e6b3205e05e429312663d  scan_chains.txt
    45d5016b31798c0efa924e82174150bdefaf36deb709edfdbf5e45bce6a63f54  memory_map.csv

Every file, the GDS included, has the same checksum as in the working build's
hand-off set, since the GDS is now written without time stamps.

Open
----

What the release leaves open, with the reason of each, is the README's list of
open items.
