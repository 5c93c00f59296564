Release 2.2
===========

Release 2.2 of rxe is commit 17a114e: release 2.1's layout with the counter freeze
made in metal only. Bit 1 of 0x000C freezes the event counters and the revision
reads 0x02 (the interface specification, section Counter control). ``rtl/``,
``tb/`` and the flow build release 2.1, which ``make base-check`` compares with
release 2.1's manifest; the RTL and bench patches, the change list, the planted
fault and the directed freeze run are in eco/counter-freeze, and
runs/counter-freeze-eco.rst records the change. doc/design_review.rst records its
review (F1 to F6) with the fixes and tests.

A fresh clone of 17a114e, beside the locked limits, with an empty build folder and
an empty HOME, ran ``make signoff`` and then ``signoff run signoff/rxe_2_2.toml
--release`` with an output folder of its own. The sign-off record (runs/signoff.csv)
was written by ``make signoff SIGNOFF_FLAGS=--record`` on the working build of
commit a808784, whose RTL, patches, change list, bench, scripts and constraints
equal the release's, and committed before the release commit (022e2b8), so that the
release build wrote nothing into its checkout. No bench or sign-off item fails, so
the project keeps no signoff/pending rows.

The first fresh build, of commit ff7ffdd, judged release 2.1's layout with SIGNOFF
PASS but failed every check of release 2.2's configuration: ``make signoff`` did not
write release 2.2's design description, which the working build had from an earlier
target (``error run: design: there is no file build/rxe-2.2/design.json``). Commit
17a114e makes ``make signoff`` write it; that build was stopped and the release
build below started again from a fresh clone.

Build and sign-off
------------------

``make signoff`` took 48 minutes 41 seconds of wall time on 15 cores, with every
stage run once: the platform copy, synthesis of rtl/ at 1.111 ns, its equivalence
proof, the flow from floorplan to release 2.1's final layout, GDS and three timing
views, the equivalence proof of the final netlist and ``make base-check``::

    base check: build/rxe/final/rxe.gds equals release 2.1 (dc61130c0f988f11b43e62013ea74d0f59e9a875216bd94d2325b9d49df77ebf)
    base check: build/rxe/final/rxe.v equals release 2.1 (b46beff8aa64d427f06bd96c80d5cf8926eef89f05ca93c5a1aa297f124bdf4d)
    base check: build/rxe/cts/scan_chains.txt equals release 2.1 (f1702f9716d4eb91a9ba3cd016e6d8b1f97f465e6c49667f1ed40dd04463ffb3)

then release 2.2: the patched copies and their design description, synthesis of the
patched RTL (43,469 cells), the metal-only stage with the change list (69 pins
moved, 46 nets rerouted, 0 of 143,518 instances and 54,954 held nets differing,
no open, 0 router violations, 0 failing ends), GDS, views, the revision lines
against a fresh run (3 of 3), and the proofs of both 2.2 netlists against the
patched RTL (``equivalent``, both). The sign-off command then judged release 2.1's
layout with signoff/rxe.toml (``SIGNOFF PASS rxe: 30 passed; not applicable:
frozen, antenna, rebuilt, levels``, the record 19 of 19 and the revision-bit fault
caught), the own checks on that layout followed, and then release 2.2's layout with
signoff/rxe_2_2.toml::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 48 s
    PASS  size         2 of 2 items passed, 55 s
    PASS  grid         7 of 7 items passed, 56 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  crossings    11 of 11 items passed, 157 s
    PASS  macros       11 of 11 items passed, 164 s
    PASS  design       14 of 14 items passed, 175 s
    PASS  bench        16 of 16 items passed, 200 s
    PASS  parasitics   3 of 3 items passed, 218 s
    PASS  electrical   13 of 13 items passed, 220 s
    PASS  corners      11 of 11 items passed, 222 s
    PASS  frozen       5 of 5 items passed, 226 s
    PASS  slack        36 of 36 items passed, 228 s
    PASS  coverage     3 of 3 items passed, 241 s
    PASS  equiv        6 of 6 items passed, 242 s
    PASS  lvs          7 of 7 items passed, 322 s
    PASS  routing      6 of 6 items passed, 473 s
    PASS  rtl          6 of 6 items passed, 561 s
    PASS  exceptions   3 of 3 items passed, 743 s
    PASS  constrained  19 of 19 items passed, 743 s
    PASS  clocks       16 of 16 items passed, 743 s
    PASS  sdc          21 of 21 items passed, 744 s
    PASS  drc          3 of 3 items passed, 805 s
    PASS  gatesim      24 of 24 items passed, 831 s
    PASS  mutants      2 of 2 items passed, 836 s
    PASS  power        4 of 4 items passed, 956 s
    PASS  ir           2 of 2 items passed, 1040 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       1 of 1 items passed, 130 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rxe_2_2: 31 passed; not applicable: antenna, rebuilt, levels

``frozen`` compares the layout with release 2.1's final layout and keeps
base_layers, ports, pins, pin_order and outline: 5 of 5 with no change; the goals
hold cells added, moved, resized and removed at 0, and nets rerouted is 46. The
planted freeze-bit fault failed the bench (``faults``, 1 of 1), and the figures
matched the record (19 of 19). The own checks on release 2.1's layout and then on
release 2.2's passed::

    SPARE CHECK PASS                                   (2.1; 2.2 with its change list, 21 spares used)
    scan shift simulation passed: 8 chains, 0 notes    (both)
    four-state check passed on rtl, build/rxe-2.2/rtl and both final netlists
    check_floorplan: all checks passed                 (both)
    PASS: view and flat agree within 8.0 ps on every boundary group at ss and ff (both)
    prove.tcl: equivalent                              (revision swapped: 0xFE on 2.1, 0xFD on 2.2)
    21 spare cells used, 0 over the budget, 0 wires without a timed path
    GDS COMPARE PASS                                   (12 layers differ: M2-M7, V1-V6)
    counter freeze edge run passed on build/rxe-2.2/rtl and build/rxe-2.2/final/rxe.v
    memory map: 10 macros written to build/handoff/memory_map.csv, equal to the README's table

Release run
-----------

``signoff run signoff/rxe_2_2.toml --release --out build/signoff-2.2-release`` in
the same clone, with the empty HOME, took 14 minutes 28 seconds. Every release bar
held and nothing was open (``report.json``: verdict PASS, release true), with
``base_layers`` kept and no cell added, moved, resized or removed. Its verdict
lines::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 39 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  grid         7 of 7 items passed, 48 s
    PASS  structure    7 of 7 items passed, 60 s
    PASS  crossings    11 of 11 items passed, 144 s
    PASS  design       14 of 14 items passed, 145 s
    PASS  macros       11 of 11 items passed, 170 s
    PASS  bench        16 of 16 items passed, 183 s
    PASS  parasitics   3 of 3 items passed, 189 s
    PASS  electrical   13 of 13 items passed, 190 s
    PASS  slack        36 of 36 items passed, 195 s
    PASS  frozen       5 of 5 items passed, 198 s
    PASS  corners      11 of 11 items passed, 200 s
    PASS  coverage     3 of 3 items passed, 210 s
    PASS  equiv        6 of 6 items passed, 238 s
    PASS  lvs          7 of 7 items passed, 279 s
    PASS  rtl          6 of 6 items passed, 389 s
    PASS  routing      6 of 6 items passed, 519 s
    PASS  power        4 of 4 items passed, 588 s
    PASS  constrained  19 of 19 items passed, 620 s
    PASS  clocks       16 of 16 items passed, 620 s
    PASS  exceptions   3 of 3 items passed, 620 s
    PASS  sdc          21 of 21 items passed, 621 s
    PASS  gatesim      24 of 24 items passed, 640 s
    PASS  drc          3 of 3 items passed, 665 s
    PASS  mutants      2 of 2 items passed, 700 s
    PASS  ir           2 of 2 items passed, 722 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       1 of 1 items passed, 137 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rxe_2_2: 31 passed; not applicable: antenna, rebuilt, levels

Manifest
--------

``make handoff-2.2`` wrote release 2.2's hand-off set from the metal-only stage's
final database. Its manifest names the release commit with no uncommitted change,
and every checksum equals the working build's (a808784's build, its hand-off set
written at 022e2b8)::

    rxe hand-off set
    commit 17a114e3bf9242f99afab3cc94e07075ff945581
    sign-off PASS (build/signoff-2.2/report.json)
    
    ddc52327f9269ac9212734255e01b2de0a6f8ef322059a2e2fdbf77188f13d65  rxe.gds
    c18e13e64f692a69dff58e5868d98d7e743a09570e897dcfcc964798edca052b  rxe.lef
    1b85bbaba884f747bf75788cba71a19c6dcf3e92b1dac4ce56a80a6ca32a5dce  rxe.v
    1e6d0b3f2997ab23b76ebbf8e32ae3d9e9c8126aa175f8781a133a88d88cb4ff  rxe_power.v
    4bdf24c1b77aa8e35f9c2afdf93fab28eb0247f19306db1914f83eff619a279b  rxe_ss.spef
    4bdf24c1b77aa8e35f9c2afdf93fab28eb0247f19306db1914f83eff619a279b  rxe_tt.spef
    4bdf24c1b77aa8e35f9c2afdf93fab28eb0247f19306db1914f83eff619a279b  rxe_ff.spef
    657b50b3b6b65e4d7b90f8db0985e2156dc14e2b0d2fd2df5d0f51330e5a83d3  rxe_ss.lib
    01d90951fc62df8d945dad5cc5d58530564ae0bdb6729aa3cc514dce90644f09  rxe_tt.lib
    832d8ca93ba82fdc829884bab8ecfd680b38661416fa660380eda5149ac6af98  rxe_ff.lib
    dd72d6eb6e587228dbf14c8a0d4dfca850643529cd1ab43c525c0ebe71b5ceb4  rxe_func.sdc
    13549b87603c696d49162a1ccc5890b4e1d6a60da131f8c3822305f116882235  rxe_shift.sdc
    f1702f9716d4eb91a9ba3cd016e6d8b1f97f465e6c49667f1ed40dd04463ffb3  scan_chains.txt
    45d5016b31798c0efa924e82174150bdefaf36deb709edfdbf5e45bce6a63f54  memory_map.csv

The three SPEF files are one file: the kit has one set of RC rules for every corner
(the sign-off command notes it), as in releases before. rxe.gds, rxe.v and
rxe_power.v differ from release 2.1's; scan_chains.txt and memory_map.csv are
release 2.1's.

Against release 2.1
-------------------

Figures of the sign-off runs (release 2.1: its release build; release 2.2: this
build, equal to the working build's):

================================== ============== ==============
figure                             release 2.1    release 2.2
================================== ============== ==============
setup at SS, func / shift          +70.2 / +878.1 +70.2 / +878.1
setup at FF, func / shift          +258.6 /       +258.5 /
                                   +1,001.0       +1,001.0
hold at FF, func and shift         +20.5          +20.5
hold at SS, func and shift         +29.6          +29.6
clock skew (sign-off)              20.2 ps        20.2 ps
port skew (func)                   10.7 ps        10.7 ps
spare cells used / left            0 / 741        21 / 720
spare flops used / left            0 / 57         1 / 56
cells added, moved, resized,       --             0
removed
nets rerouted                      --             46
wire length                        585,210 um     585,573 um
power, sustained workload          61.07 mW       61.07 mW
leakage                            1.36 mW        1.36 mW
static IR drop                     0.71%, 4.9 mV  0.71%, 4.9 mV
issue rate, reissue                1.834, 7       1.834, 7
revision                           0x01           0x02
================================== ============== ==============

Setup at FF in the functional mode is 0.08 ps lower (0.25859 to 0.25851 ns) on the
same worst path in both, ``mr_ready`` to ``u_reports.count[3]``, which no changed
net is on; the extraction of wires near new ones moved it, and the exact net was
not isolated. The wire length grew by 363 um, the change's new and moved wires (the
read of 0x000C and the write decode cross the 31 um between clusters 23 and 24,
and the buffer's net reaches the three clock gates), and power by 1 uW, the
switching of the new gates and wires. The spares' leakage was in release 2.1's
figure already. Nothing else moved.
