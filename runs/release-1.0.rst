Release 1.0
===========

Release 1.0 of rxe is commit 4a427f8. A fresh clone of it, beside the locked
limits, with an empty build folder and an empty HOME, ran ``make signoff
SIGNOFF_FLAGS=--record`` and then ``signoff run signoff/rxe.toml --release`` with an
output folder of its own.

Build and sign-off
------------------

``make signoff`` took 27 minutes 31 seconds of wall time on 15 cores, with every
stage run once: the platform copy, synthesis, both equivalence proofs, floorplan to
final stage with the ECO, GDS and the three timing views, then the sign-off run
(1,249 s), the own checks and the hand-off set. The verdict lines of the sign-off
run::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 53 s
    PASS  size         2 of 2 items passed, 62 s
    PASS  structure    7 of 7 items passed, 76 s
    PASS  grid         7 of 7 items passed, 80 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  bench        15 of 15 items passed, 152 s
    PASS  macros       11 of 11 items passed, 173 s
    PASS  coverage     3 of 3 items passed, 196 s
    PASS  equiv        6 of 6 items passed, 205 s
    PASS  crossings    11 of 11 items passed, 214 s
    PASS  rtl          6 of 6 items passed, 254 s
    PASS  parasitics   3 of 3 items passed, 385 s
    PASS  electrical   13 of 13 items passed, 385 s
    PASS  corners      11 of 11 items passed, 388 s
    PASS  slack        36 of 36 items passed, 389 s
    PASS  lvs          7 of 7 items passed, 398 s
    PASS  gatesim      22 of 22 items passed, 929 s
    PASS  routing      6 of 6 items passed, 947 s
    PASS  power        4 of 4 items passed, 978 s
    PASS  drc          3 of 3 items passed, 983 s
    PASS  mutants      2 of 2 items passed, 996 s
    PASS  ir           2 of 2 items passed, 1100 s
    PASS  clocks       16 of 16 items passed, 1248 s
    PASS  constrained  19 of 19 items passed, 1248 s
    PASS  exceptions   3 of 3 items passed, 1248 s
    PASS  sdc          21 of 21 items passed, 1249 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rxe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks that followed passed::

    SCAN PASS 8 chains
    four-state check passed on rtl
    four-state check passed on build/rxe/final/rxe.v
    check_floorplan: all checks passed on build/rxe/final/rxe.def
    PASS: view and flat agree within 8.0 ps on every boundary group at ss
    PASS: view and flat agree within 8.0 ps on every boundary group at ff
    memory map: 10 macros written to build/handoff/memory_map.csv, equal to the README's table

The scan enable report ran too (setup +4,759 ps and hold +46.9 ps in the shift
mode, worst of both clocks). The final DEF was identical to the one that the
working build of the same content had made before.

Release run
-----------

``signoff run signoff/rxe.toml --release --out build/signoff-release`` in the same
clone took 16 minutes 32 seconds and passed with nothing open: its report marks it
as a release run, the project keeps no pending list, and the record check compared
the 19 figures of runs/signoff.csv that the build had just written. Its verdict
lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 42 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  grid         7 of 7 items passed, 58 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  bench        15 of 15 items passed, 116 s
    PASS  macros       11 of 11 items passed, 127 s
    PASS  coverage     3 of 3 items passed, 147 s
    PASS  equiv        6 of 6 items passed, 153 s
    PASS  crossings    11 of 11 items passed, 155 s
    PASS  rtl          6 of 6 items passed, 218 s
    PASS  electrical   13 of 13 items passed, 285 s
    PASS  parasitics   3 of 3 items passed, 287 s
    PASS  corners      11 of 11 items passed, 289 s
    PASS  slack        36 of 36 items passed, 290 s
    PASS  lvs          7 of 7 items passed, 317 s
    PASS  routing      6 of 6 items passed, 695 s
    PASS  gatesim      22 of 22 items passed, 714 s
    PASS  drc          3 of 3 items passed, 790 s
    PASS  mutants      2 of 2 items passed, 802 s
    PASS  power        4 of 4 items passed, 807 s
    PASS  ir           2 of 2 items passed, 927 s
    PASS  constrained  19 of 19 items passed, 983 s
    PASS  clocks       16 of 16 items passed, 983 s
    PASS  exceptions   3 of 3 items passed, 983 s
    PASS  sdc          21 of 21 items passed, 984 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its DRC, like the build's, ran the kit's deck on 76 of the die's 380 windows.

Figures
-------

======================== ===================================
figure                   release build
======================== ===================================
setup slack, SS          +168.9 ps (func), +318.4 ps (shift)
hold slack, FF           +21.7 ps, margin 20 ps
hold slack, SS           +24.2 ps
clock skew, registers    30.3 ps
port skew                16.0 ps
synthesized cells        44,345
placed cells, no fill    66,022, 9,457.9 um2 of cells
die                      371.52 x 96.66 um, 35,911.1 um2
utilization              52.3% at the floorplan, 57.3% routed
power, workload at TT    54.6 mW, 42.1 mW in the SRAMs
IR drop                  0.47% VDD, 0.53% VSS
bench                    issue rate 1.834, reissue 7 cycles
mutants                  30/30 and 20/20
coverage                 lines 100%, branches 100%
boundary check           5.7 ps at most between view and flat
======================== ===================================

Hold repair placed 6,578 cells after the clock tree and 9,694 on the global routes,
and the ECO one round of 168 cells. runs/signoff.csv is this build's record.

Hand-off manifest
-----------------

``build/handoff/MANIFEST`` of the release build::

    rxe hand-off set
    commit 4a427f8a4a90fe1ff46ca5b5d99e17d900a78178, with uncommitted changes
    sign-off PASS (build/signoff/report.json)

    cedc0ec4c03a5286ab0b53ab7ec930a0082bcca8b60111b3083e9dab6a526731  rxe.gds
    d18b1efe9e75361ae4c29a3156ef657f455bac05cd96473562836726de840fed  rxe.lef
    9ba67fe08c2a9743e9af39437119195757ce45ab9fdd0a0720fc158ee4d55558  rxe.v
    43a42ea0b801e726a5ecdfb338aa8a8d410c4c4c9923349b04b16f9137a56ebf  rxe_power.v
    f75817755f04a8dac2966829bc3a186f43605c04aeb5200c7e485de2a56edb7a  rxe_ss.spef
    f75817755f04a8dac2966829bc3a186f43605c04aeb5200c7e485de2a56edb7a  rxe_tt.spef
    f75817755f04a8dac2966829bc3a186f43605c04aeb5200c7e485de2a56edb7a  rxe_ff.spef
    9a1c85e2be99718e91857cd2607d7e77959a29357767b3f2076c21b977ee2b1e  rxe_ss.lib
    e061a070e6eae2e09850ccc12b0aad77c310c32967935b44072261f6576cded3  rxe_tt.lib
    78009936925451058acbfda37c3232526860cdef5126b6ad9f3aa170063bcb8b  rxe_ff.lib
    28e177c91074becc8597b2a2dd6d3cc4067aca16c9f46bd483e731c47bf3b54b  rxe_func.sdc
    2857394895646832ac97bf7a6ad0779f5fbbe7f90deef1c8e333aeed0cc21231  rxe_shift.sdc
    b7ecbd96a9a06f8ca7c5a6324bf30eb48ecd5b6dfcba85b8c796669676ec29e1  scan_chains.txt
    45d5016b31798c0efa924e82174150bdefaf36deb709edfdbf5e45bce6a63f54  memory_map.csv

The manifest says "with uncommitted changes" because the run's ``--record`` option
rewrote runs/signoff.csv in the clone, the only file that differed from the
commit. That file was committed afterwards as it was written.

A first release build, of commit 43a8bd8, gave SIGNOFF PASS too, but ran every
stage a second time after the sign-off run: the platform copy's hash named the
copy's own configuration file, which a fresh clone lacks until the copy is made,
so the sub-make of the own checks hashed it differently. Commit 4a427f8 hashes
the copy by its sources only, and the release build above ran each stage once.

Open
----

What the release leaves open, with the reason of each, is the README's list of
open items: the DRC sample of 76 windows and metal-only LVS, figures on the SRAMs'
typical-only views, the reset access bound asserted at 800 and 100 MHz only with
resets of at least four edges, the boundary check's functional-mode scope, and the
hold cells on the scan chains.
