Release 1.2
===========

Release 1.2 of rxe is commit 888a7c9. It is release 1.1's layout with one
functional change made as an ECO: the register port no longer acknowledges an
access that a reset abandoned, so a reset pin may be low across any number of edges
of its clock. The cause, the bench run, the mutants of the changed line and the ECO
stage are in runs/reset-length-eco.rst.

A fresh clone of 888a7c9, beside the locked limits, with an empty build folder and
an empty HOME, ran ``make signoff`` and then ``signoff run signoff/rxe.toml
--release`` with an output folder of its own. The figures of the sign-off record
(runs/signoff.csv) were written by ``make signoff SIGNOFF_FLAGS=--record`` on the
working build of commit 64e15bd, whose RTL, scripts and constraints equal the
release's, and committed before the release build (e307af4), so that the release
build wrote nothing into its checkout. The lock now holds the limits only. No bench
or sign-off item fails, so the project keeps no tb/pending or signoff/pending rows.

Build and sign-off
------------------

``make signoff`` took 29 minutes 31 seconds of wall time on 15 cores, with every
stage run once: the platform copy, synthesis of release 1.1's RTL (rtl/ with the
ECO's patch reversed) and of rtl/, the equivalence proofs of the synthesized
netlist and of the ECO's final netlist against rtl/, the flow from floorplan to
release 1.1's final layout and GDS, the ECO stage, the final stage, GDS and three
timing views of the ECO's layout, then the sign-off run (1,324 s), the own checks
and the hand-off set. Before the ECO, ``make base-check`` found the rebuilt layout
to be release 1.1's::

    base check: build/rxe/final/rxe.gds equals release 1.1 (eadbfa59e5ab725d9dad0e63cbf016a56211a68da23c2c4f401242f957016da7)
    base check: build/rxe/final/rxe.v equals release 1.1 (94c497ad0ff7505897a85be101c1a41395e566db7d2530b10580df7e58311b14)
    base check: build/rxe/cts/scan_chains.txt equals release 1.1 (230036da6e8ef7f32a32c780fb240a52ef9b4be3151e6b3205e05e429312663d)

The equivalence proofs printed ``equivalent`` for both netlists. The sign-off run
compared its figures with the committed record (``record``, 19 of 19). Its verdict
lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 56 s
    PASS  grid         7 of 7 items passed, 71 s
    PASS  size         2 of 2 items passed, 74 s
    PASS  structure    7 of 7 items passed, 91 s
    PASS  design       14 of 14 items passed, 102 s
    PASS  bench        16 of 16 items passed, 176 s
    PASS  macros       11 of 11 items passed, 188 s
    PASS  crossings    11 of 11 items passed, 245 s
    PASS  coverage     3 of 3 items passed, 250 s
    PASS  equiv        6 of 6 items passed, 266 s
    PASS  frozen       6 of 6 items passed, 298 s
    PASS  parasitics   3 of 3 items passed, 315 s
    PASS  electrical   13 of 13 items passed, 316 s
    PASS  slack        36 of 36 items passed, 323 s
    PASS  corners      11 of 11 items passed, 324 s
    PASS  rtl          6 of 6 items passed, 347 s
    PASS  lvs          7 of 7 items passed, 440 s
    PASS  routing      6 of 6 items passed, 657 s
    PASS  gatesim      24 of 24 items passed, 990 s
    PASS  mutants      2 of 2 items passed, 1017 s
    PASS  drc          3 of 3 items passed, 1019 s
    PASS  constrained  19 of 19 items passed, 1112 s
    PASS  clocks       16 of 16 items passed, 1112 s
    PASS  exceptions   3 of 3 items passed, 1113 s
    PASS  sdc          21 of 21 items passed, 1113 s
    PASS  power        4 of 4 items passed, 1192 s
    PASS  ir           2 of 2 items passed, 1324 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rxe: 30 passed; not applicable: antenna, rebuilt, levels, faults

Against release 1.1, ``frozen`` and the ECO's four goals are new, so 30 checks pass
where release 1.1 passed 29. The own checks that followed passed::

    scan shift simulation passed: 8 chains, 0 notes
    four-state check passed on rtl
    four-state check passed on build/reset_length/final/rxe.v
    PASS scan chains (8 chains, one clock each: 1676 1677 1677 1676 1677 1677 1677 84)
    PASS scan chain order (as scan_chains.txt lists it)
    check_floorplan: all checks passed on build/reset_length/final/rxe.def
    PASS: view and flat agree within 8.0 ps on every boundary group at ss
    PASS: view and flat agree within 8.0 ps on every boundary group at ff
    memory map: 10 macros written to build/handoff/memory_map.csv, equal to the README's table

The scan enable report gave setup +4,754.2 ps and hold +37.6 ps in the shift mode,
the hold repair report 2,893 hold cells, as in release 1.1, and the boundary check
a largest difference of 5.9 ps. The DRC, like release 1.1's, ran the kit's deck on
76 of the die's 380 windows.

The change
----------

The sign-off's ``frozen`` check compared the ECO's final layout with release 1.1's
final layout, rebuilt and checked above, and kept ports, placement, pins, pin order,
outline and clock tree with 0 changes each. The ECO adds no flop, so no clock sink
is excepted. Its figures, and the goals they were held to::

    cells_added 1 (at most 10), cells_removed 0, cells_resized 0, cells_moved 0 (at most 0 each)
    nets_rerouted 3

Equivalence: ``equiv`` proved the ECO's final netlist equal to the netlist
synthesized from rtl/, and ``rtl`` equal to rtl/ itself, 11,835 of 11,835 registers
(next state, clock, reset), 100 of 100 outputs and 1,006 of 1,006 macro inputs each,
with ``scan_en`` and ``test_mode`` at 0.

The bench run ``test=reset_length`` failed on release 1.1's RTL (``make
reset-length-base``, in CI as well)::

    [3563000] ERROR 1-edge reg_rst_n pulse, read cut 3 edges in: stale reg_ack 1 at the edge that takes the read of 0180
    BENCH FAIL 1-edge reg_rst_n pulse, read cut 3 edges in: stale reg_ack 1 at the edge that takes the read of 0180 (10 errors)

and passed on rtl/ in the bench and in gate simulation, on the synthesized netlist
and on the ECO's final netlist, from three random starts and from all ones
(``gatesim``, 24 of 24, including ``synth/test=reset_length`` and
``final/test=reset_length``).

Release run
-----------

``signoff run signoff/rxe.toml --release --out build/signoff-release`` in the same
clone, with the empty HOME, took 20 minutes 49 seconds. Every release bar held and
nothing was open (``report.json``: verdict PASS, release true, nothing left out).
Its verdict lines::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 62 s
    PASS  grid         7 of 7 items passed, 79 s
    PASS  size         2 of 2 items passed, 84 s
    PASS  structure    7 of 7 items passed, 99 s
    PASS  design       14 of 14 items passed, 127 s
    PASS  bench        16 of 16 items passed, 174 s
    PASS  macros       11 of 11 items passed, 190 s
    PASS  coverage     3 of 3 items passed, 240 s
    PASS  equiv        6 of 6 items passed, 258 s
    PASS  crossings    11 of 11 items passed, 262 s
    PASS  frozen       6 of 6 items passed, 283 s
    PASS  parasitics   3 of 3 items passed, 308 s
    PASS  electrical   13 of 13 items passed, 308 s
    PASS  slack        36 of 36 items passed, 315 s
    PASS  corners      11 of 11 items passed, 315 s
    PASS  rtl          6 of 6 items passed, 328 s
    PASS  lvs          7 of 7 items passed, 435 s
    PASS  routing      6 of 6 items passed, 640 s
    PASS  gatesim      24 of 24 items passed, 938 s
    PASS  mutants      2 of 2 items passed, 1079 s
    PASS  drc          3 of 3 items passed, 1081 s
    PASS  power        4 of 4 items passed, 1118 s
    PASS  constrained  19 of 19 items passed, 1123 s
    PASS  clocks       16 of 16 items passed, 1123 s
    PASS  exceptions   3 of 3 items passed, 1123 s
    PASS  sdc          21 of 21 items passed, 1123 s
    PASS  ir           2 of 2 items passed, 1238 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rxe: 30 passed; not applicable: antenna, rebuilt, levels, faults

Hand-off manifest
-----------------

The MANIFEST of the release build names the commit with no uncommitted change, and
every checksum equals the working build's::

    rxe hand-off set
    commit 888a7c99fe5171312190674c56c280f7ad1b63ff
    sign-off PASS (build/signoff/report.json)

    6d75b363ce2b4238023616722793858a5b9ebaf1b4069482ab860ec3be8b5a0d  rxe.gds
    92a26ce31e1f9297d25521d77aca4d8d67051b2d6053d3aa38e235f4f33a6363  rxe.lef
    bd5fff55cefa23cbd78f2619e6a5edd96e7e41e3ebcf924a4514a183382f65a2  rxe.v
    f2137fa68085c2945ff3da5dd75bdb58e7158b0e52c633ed05497d2281d0f48f  rxe_power.v
    fbfa2db4b7b63243d8b6ea2ab6dba287db778ee82ef50e9fc884f49a4efa50b7  rxe_ss.spef
    fbfa2db4b7b63243d8b6ea2ab6dba287db778ee82ef50e9fc884f49a4efa50b7  rxe_tt.spef
    fbfa2db4b7b63243d8b6ea2ab6dba287db778ee82ef50e9fc884f49a4efa50b7  rxe_ff.spef
    2a3391e7d5053c95f0cc71cc0cec77f04af7f0d4016e6ee8b464e828a5847ae0  rxe_ss.lib
    298882c4516adad89b2faf698ec53af5a076de60bb6ec336ca20b633639a721d  rxe_tt.lib
    ca817f952cc3190636bcfe9dfa28c8eae40bedd15ed8a058027729cdd1efed72  rxe_ff.lib
    c25b52fa55bbae36e93a66791ad37291708d9d99b6809d336f5437d67661eee4  rxe_func.sdc
    458b20e7d6c4fbabfdbafc7cc8d1cb3cee0680e3d2b1621bfbab80117747cd3a  rxe_shift.sdc
    230036da6e8ef7f32a32c780fb240a52ef9b4be3151e6b3205e05e429312663d  scan_chains.txt
    45d5016b31798c0efa924e82174150bdefaf36deb709edfdbf5e45bce6a63f54  memory_map.csv

The chain file is release 1.1's: the ECO changes no flop. The three parasitics
files are equal because the kit's extraction rules hold a single model.

Figures against release 1.1
---------------------------

Release 1.1 from its release record; release 1.2 from this release build, whose
figures equal the working build's.

=================================== ======================= =======================
figure                              release 1.1 (8021d3b)   release 1.2 (888a7c9)
=================================== ======================= =======================
placed cells, no fill               52,812                  52,813
cell area                           8,588.0 um2             8,588.1 um2
synthesized cells, sign-off netlist  44,345                  43,181 (from rtl/)
setup at SS, func / shift           +132.7 / +132.7 ps      +132.6 / +132.6 ps
hold at FF, func / shift            +22.8 / +22.8 ps        +22.8 / +22.8 ps
hold at SS, func / shift            +26.5 / +26.5 ps        +26.5 / +26.5 ps
hold cells                          2,893                   2,893
clock skew at the registers         43.7 ps                 43.7 ps
power, workload at TT               54.3 mW                 54.3 mW
IR drop, VDD / VSS                  0.46% / 0.53%           0.46% / 0.53%
utilization, routed                 54.7%                   54.7%
die                                 35,911.1 um2            35,911.1 um2
bench runs                          11                      12 (``reset_length``)
bench                               1.834, reissue 7        1.834, reissue 7
mutants                             30/30 and 20/20         30/30 and 20/20
=================================== ======================= =======================

The layout of release 1.2 keeps release 1.1's netlist of 44,345 synthesized cells
and adds one AND2. The sign-off's synthesized netlist is a new synthesis of rtl/,
which comes out 1,164 cells smaller from that one-line change, and is proved equal
to the layout.

What stays open
---------------

As in release 1.1: the DRC deck on 76 of 380 windows and LVS of metal and vias
only; SRAM figures on typical-only views; the boundary check on the functional
mode's clocked ports; hold repair of 2,893 cells; clock skew of 43.7 ps with its
cause unexamined. New with this release: the reset-length run does not drive test
mode, pulses that span no edge or end inside the synchronizer's setup and hold
window, bytecode writes cut by a short reset, other phases of ``reg_clk`` against
``clk``, or a streaming transfer at the third edge after a core reset pin falls.
