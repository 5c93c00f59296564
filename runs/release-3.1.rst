Release 3.1
===========

Release 3.1 of rxe is commit 7bf273b: a new base, built from ``rtl/`` through every
stage, with payload reads by bank (a compare read opens only the bank or banks that
hold its bytes), the core clock's tree rebuilt (the macros' gates sized for and
placed at their pins, a macro branch built for speed, the register-tree gates at the
centre of their flops, and a clock balance in the ECO stage on the routed database),
and revision 0x04. The bench is release 3.0's, held in the lock. It is not signed
off: the clock skew goal of 20.2 ps stands open in signoff/pending at 29.7 ps, so
``make signoff`` ends SIGNOFF OPEN. runs/clock-tree.rst records the clock tree by
group and every attempt, runs/power-recovery.rst the power by part, and
doc/design_review.rst the review of the change (G1 to G9).

A fresh clone of 7bf273b, beside the locked limits, with an empty build folder and
an empty HOME, ran ``make signoff`` and then ``signoff run signoff/rxe.toml
--release`` with an output folder of its own. The sign-off record (runs/signoff.csv)
was written by ``make signoff SIGNOFF_FLAGS=--record`` on the working build of
commit e093e32, whose RTL, bench, scripts and constraints equal the release's, and
committed before the release commit (b8ba39d).

Build and sign-off
------------------

``make signoff`` took 18 minutes 53 seconds of wall time on 15 cores, with every
stage run once: the platform copy, synthesis of rtl/ at 1.111 ns (40,682 cells), its
equivalence proof, floorplan, placement with the spares (650 in 50 clusters, two
within 15 um of the register core's and three of the counters' registers), clock
trees (the macros' gates ICGx8DC at their pins, the hand-built macro branch, five
delay stages), routing, the ECO stage with its clock balance (22 clock cells resized
in two rounds), the leakage stage, fill, GDS, the three timing views and the
equivalence proof of the final netlist. The sign-off command then judged the layout
with signoff/rxe.toml::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 24 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  design       14 of 14 items passed, 34 s
    PASS  grid         7 of 7 items passed, 35 s
    PASS  structure    7 of 7 items passed, 35 s
    PASS  crossings    11 of 11 items passed, 84 s
    PASS  equiv        6 of 6 items passed, 123 s
    PASS  macros       11 of 11 items passed, 152 s
    PASS  electrical   13 of 13 items passed, 165 s
    PASS  parasitics   3 of 3 items passed, 167 s
    PASS  slack        36 of 36 items passed, 168 s
    PASS  corners      11 of 11 items passed, 168 s
    PASS  bench        16 of 16 items passed, 172 s
    PASS  lvs          7 of 7 items passed, 177 s
    PASS  rtl          6 of 6 items passed, 188 s
    PASS  coverage     3 of 3 items passed, 515 s
    PASS  routing      6 of 6 items passed, 518 s
    PASS  constrained  19 of 19 items passed, 556 s
    PASS  clocks       16 of 16 items passed, 556 s
    PASS  exceptions   3 of 3 items passed, 556 s
    PASS  sdc          21 of 21 items passed, 556 s
    PASS  gatesim      24 of 24 items passed, 578 s
    PASS  power        4 of 4 items passed, 584 s
    PASS  drc          3 of 3 items passed, 586 s
    PASS  mutants      2 of 2 items passed, 640 s
    PASS  ir           2 of 2 items passed, 652 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        8 of 9 items passed, 0 s
    PASS  faults       4 of 4 items passed, 110 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN rxe (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels

The one open item is the goal ``clock_skew_ns``: 0.029732 against at most 0.0202,
listed in signoff/pending. The planted faults (revision bit, freeze bit, a FIFO slot's
gate held closed, a payload bank's compare enable) each failed the bench (``faults``,
4 of 4), the power goals held (``power_mw`` 44.408 at most 45.0,
``power_outside_macros_mw`` 9.372 at most 9.4), and the figures matched the record
(20 of 20). The own checks passed, the clock bounds with their two listed misses::

    SPARE CHECK PASS
    SCAN PASS 8 chains
    XCHECK PASS                                        (RTL and final netlist)
    check_floorplan: all checks passed on build/rxe/final/rxe.def
    PASS: view and flat agree within 8.0 ps on every boundary group at ss and ff
    PASS: 3246 hold cells, within the bound of 3276
    prove.tcl: equivalent                              (revision swapped, 0xFB)
    FREEZE EDGES PASS, 74 cases                        (RTL and final netlist)
    directed freeze run caught tests/freeze/freeze_bit.patch: FREEZE EDGES FAIL, 38 failures in 74 cases
    directed freeze run caught tests/freeze/pipe_freeze_late.patch: FREEZE EDGES FAIL, 2 failures in 74 cases
    FAIL: skew_ss is 24.0 ps, over its bound of 20.2 ps
    FAIL: skew_ff is 28.0 ps, over its bound of 20.2 ps
    PASS: insertion is 319.4 ps, within its bound of 347.3 ps
    PASS: port_skew is 7.0 ps, within its bound of 10.7 ps
    clock bounds: listed misses skew_ff skew_ss
    PAYLOAD READS PASS, 894 jobs reported, 7678 compares checked, offsets 0-15 16/16 and 16-31 16/16 of every row on pipes 0/1, 53218 bytes checked
                                                       (RTL, synthesized and final netlists)
    directed payload read run caught tests/payload/wrong_bank.patch: PAYLOAD READS FAIL, 692 failures
    The total agrees with power_mw in build/signoff/report.json (44.41 mW).
    Share behind a gate: 78.0 %                        (gate duty bounds held)
    memory map: 10 macros written to build/handoff/memory_map.csv, equal to the README's table

Release run
-----------

``signoff run signoff/rxe.toml --release --out build/signoff-release`` in the same
clone, with the empty HOME, took 15 minutes 41 seconds. A release run counts an open
item as a failure, so the open skew goal fails it (``report.json``: verdict FAIL,
release true); every other check passed. Its verdict lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 25 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  grid         7 of 7 items passed, 40 s
    PASS  design       14 of 14 items passed, 63 s
    PASS  crossings    11 of 11 items passed, 100 s
    PASS  rtl          6 of 6 items passed, 158 s
    PASS  equiv        6 of 6 items passed, 158 s
    PASS  electrical   13 of 13 items passed, 201 s
    PASS  parasitics   3 of 3 items passed, 203 s
    PASS  corners      11 of 11 items passed, 204 s
    PASS  slack        36 of 36 items passed, 204 s
    PASS  lvs          7 of 7 items passed, 206 s
    PASS  macros       11 of 11 items passed, 318 s
    PASS  bench        16 of 16 items passed, 396 s
    PASS  coverage     3 of 3 items passed, 467 s
    PASS  routing      6 of 6 items passed, 537 s
    PASS  gatesim      24 of 24 items passed, 590 s
    PASS  drc          3 of 3 items passed, 613 s
    PASS  mutants      2 of 2 items passed, 678 s
    PASS  clocks       16 of 16 items passed, 711 s
    PASS  constrained  19 of 19 items passed, 711 s
    PASS  exceptions   3 of 3 items passed, 711 s
    PASS  sdc          21 of 21 items passed, 711 s
    PASS  power        4 of 4 items passed, 732 s
    PASS  ir           2 of 2 items passed, 808 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        8 of 9 items passed, 0 s
    PASS  faults       4 of 4 items passed, 127 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL rxe (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels

Manifest
--------

``make handoff`` wrote the hand-off set from the final database. Its manifest names
the release commit with no uncommitted change, and every checksum equals the
working build's (e093e32's build)::

    rxe hand-off set
    commit 7bf273b4aff4f736c8dc184350d1c3463a74889c
    sign-off OPEN (build/signoff/report.json)
    
    d43a5ab536e5cd528e389ab359d811a48eca4793c5ffffeb55d17ac918f98a71  rxe.gds
    120c255beaa99e4da19a810bce7105ce5b2c69ff4497eaffb55426aa12e4ba26  rxe.lef
    8eba5ae3b92e90e80903fea2dd9e0cfc8f9d7a791b76460c66265ba81cfee207  rxe.v
    73bdc8344e0733de476a5f127d2033a40ccd84d5cd29d9c8a904825abdfa6aa4  rxe_power.v
    09f0ca815df32d2587dd4cc4aef13324f09b3fab49cd39fe0f048f134f87a6aa  rxe_ss.spef
    09f0ca815df32d2587dd4cc4aef13324f09b3fab49cd39fe0f048f134f87a6aa  rxe_tt.spef
    09f0ca815df32d2587dd4cc4aef13324f09b3fab49cd39fe0f048f134f87a6aa  rxe_ff.spef
    c03ec0e4fa29dd2a0b11908a8fc50927c2d1aa9618a22d71ce7000809ada5474  rxe_ss.lib
    108989e9b891b89229868b40d21ed25561572ff907bee270a99749487e0277fc  rxe_tt.lib
    812144bc4853e8c6d7fbbb54d2e6c75e22d9c5c2f9d80c88da85bbd0f7edf8c4  rxe_ff.lib
    77b018ed5f05b21bb17835ba0606e5a14c0747a0ea0b0ecc3b0d92c499ecd9dd  rxe_func.sdc
    d7df1d0b3fcbe4e0c5583afa4ecf73fa040ed0945d126cf844951e5494845009  rxe_shift.sdc
    4904ddbba9b8cbcfa316281181f6920f3b6995f53dcda20300fb01f7f7960dfc  scan_chains.txt
    27082cb04d40c33c7a1b4d6aaefa71778ff55262a3be621db012b9cefe6920ac  memory_map.csv

The three SPEF files are one file: the kit has one set of RC rules for every corner.

Revision rehearsal
------------------

``make rehearsal`` on the working build's final layout (equal to the release's) set
revision 0x05 through the metal-only stage: 1 pin moved, 2 nets rerouted, 0 of
137,819 instances (83,296 fill) and 50,724 held nets differing, no open, 0 router
violations, 0 failing ends (setup at SS +26.7 ps, hold at FF +23.8 ps with every
pair swapped, in the stage's own timing); the copy's final netlist proved
``equivalent`` to the RTL at 0x05; its GDS against the base's: 12 of 47 layers
differ, all metal and via (M2 to M7, V1 to V6), ``GDS COMPARE PASS``.

Against release 3.0 and 2.2
---------------------------

Figures of the sign-off runs (release 2.2 and 3.0: their release builds; release 3.1:
this build, equal to the working build's):

================================== ================ ================ ================
figure                             release 2.2      release 3.0      release 3.1
================================== ================ ================ ================
setup at SS, func / shift          +70.2 / +878.1   +71.9 / +819.2   +33.3 / +808.9
setup at FF, func / shift          +258.5 /         +257.1 / +978.0  +235.8 / +972.3
                                   +1,001.0
hold at FF, func / shift           +20.5 / +20.5    +21.7 / +20.6    +21.7 / +21.7
hold at SS, func and shift         +29.6            +36.7            +25.2
clock skew (sign-off)              20.2 ps          37.9 ps          29.7 ps
clock skew at SS / FF (own)        21.0 / 17.6      37.4 / 29.9      24.0 / 28.0
port skew (func, SS)               10.7 ps          16.6 ps          7.6 ps
mean insertion at SS (own)         347.3 ps         405.7 ps         356.2 ps
register tree delay stages         5                7                5
macros' lead at FF, least          86.9 ps          83.5 ps          90.5 ps
hold cells                         3,276            3,762            3,246
power, sustained workload          61.07 mW         47.15 mW         44.41 mW
  SRAMs, stated                    21.42            21.42            21.42
  SRAMs, their model               25.79            16.43            13.62
  flip-flops and clock gates       7.63             4.55             4.51
  clock tree                       4.12             2.86             2.95
  other logic                      2.11             1.89             1.91
power outside the macros           13.86 mW         9.30 mW          9.37 mW
leakage (macros 1.29 of it)        1.36 mW          1.31 mW          1.31 mW
static IR drop                     0.71%, 4.9 mV    0.64%, 4.5 mV    0.56%, 3.9 mV
synthesized cells                  43,307 (2.1)     40,624           40,682
cell area                          8,764.9 um2      8,432.2 um2      8,321.5 um2
clock gates                        51               117              117
flops behind a gate                6,096 (51.3%)    9,274 (78.0%)    9,274 (78.0%)
payload bank gate duty             (ungated)        0.970 to 0.976   0.682 to 0.698
SLVT share                         2.8%             0.3%             0.5%
spare cells                        741 (21 used)    715, 55 clusters 650, 50 clusters
wire length                        585,573 um       566,917 um       558,247 um
issue rate, reissue                1.834, 7         1.834, 7         1.834, 7
revision                           0x02             0x03             0x04
================================== ================ ================ ================

Worse figures and their causes. Clock skew misses the 20.2 ps goal: the wide gated
subtrees hold it, and splitting them into gate copies, which reached 21 ps, costs more
clock power than the goal outside the macros leaves (runs/clock-tree.rst). Setup at
SS in the functional mode fell from +71.9 to +33.3 ps: the macro branch built for
speed leads the registers by 167 to 196 ps at SS for its 88 ps at FF, and paths into
the macros pay that lead at SS; setup at FF (+235.8 against +257.1) and in the shift
mode are other paths far above the margin. Hold at SS (+25.2 against +36.7) is a path
of the new tree, above the 20 ps margin. The clock tree's power rose 0.09 mW and the
power outside the macros 0.07 mW: the macros' gates are ICGx8DC (the model's saving
from the payload reads, 2.81 mW, is inside the macros). The ``mr_`` input keeps +36.5
ps (+77.9): the budgets' reference register sits late in the routed tree
(doc/integration.rst, Port margins). The SLVT share rose to 0.5% (231 cells) from the
repairs of the new tree, far under the 25% cap. The spares are 65 fewer (650 in 50
clusters), 1.6% of the synthesized cells: the control-register points follow the new
placement.

CI
--

``.ci/run`` on a clean clone of 7bf273b with an empty HOME passed in 7 minutes 20
seconds (``make ci``: the sign-off command's design, bench, mutants and coverage, the
power scripts' check, synthesis and placement with their proofs and checks, and the
early sign-off run).

Mutants of the new logic. The sign-off run drew 30 mutants for ``all`` (all caught,
one equivalent, one set aside) and 20 for ``control``, of which one survived: mutant
104, ``~rd_offset[4]`` stuck at 1 in ``low_read``, which reads the low payload bank
on every compare. It changes power, not function, so the held bench cannot see it;
it is listed with the test that would catch it in the README's open items (the
sign-off command takes pending rows only for its own checks, and its mutant check
passes, 19 of 20 caught against a bar of 70%). Coverage: 708 of 708 lines and 279 of 279 branches.
