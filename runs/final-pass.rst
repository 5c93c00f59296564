Final pass
==========

``make signoff SIGNOFF_FLAGS=--record`` rebuilt every stage of commit 86d3dcf from
synthesis to GDS and the hand-off views, proved the routed netlist equal to the
RTL, and ran the sign-off command in both modes with every group. It took 31
minutes. The verdict was SIGNOFF PASS with 28 checks passed and five not
applicable. The scan shift simulation (8 chains), the four-state check on the RTL
and on the final netlist, and the floorplan and memory-map check then passed.

Changes since the first pass: the reset bypass as kit AND-OR cells (crossings), the
bench counting transfers from the fourth edge of the first reset (gate simulation),
the via stacks of the grid bounded to eight rows (DRC), the unread reserved inputs
listed, and the pipes, loader, dispatcher and counters compared with the RTL from
reset (rtl).

======================== ============== ==============
figure                   first pass     final pass
======================== ============== ==============
setup slack, SS          +141.2 ps      +148.9 ps
hold slack, FF           +3.4 ps        +6.2 ps
placed cells             55,318         56,370
cell area                8,809 um2      8,881 um2
wire length              514,671 um     523,179 um
DRC markers judged       270            0
IR drop                  0.46%          0.56%
power                    54.5 mW        54.6 mW
macro lead at FF, least  75.8 ps        79.4 ps
failed checks            6              0
======================== ============== ==============

Verdict lines of the sign-off report::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 64 s
    PASS  size         2 of 2 items passed, 80 s
    PASS  design       14 of 14 items passed, 92 s
    PASS  structure    7 of 7 items passed, 97 s
    PASS  grid         7 of 7 items passed, 104 s
    PASS  bench        15 of 15 items passed, 165 s
    PASS  macros       11 of 11 items passed, 178 s
    PASS  coverage     3 of 3 items passed, 197 s
    PASS  equiv        6 of 6 items passed, 256 s
    PASS  crossings    9 of 9 items passed, 282 s
    PASS  parasitics   3 of 3 items passed, 468 s
    PASS  electrical   13 of 13 items passed, 469 s
    PASS  corners      11 of 11 items passed, 473 s
    PASS  slack        36 of 36 items passed, 478 s
    PASS  lvs          7 of 7 items passed, 568 s
    PASS  gatesim      22 of 22 items passed, 938 s
    PASS  power        4 of 4 items passed, 1198 s
    PASS  routing      6 of 6 items passed, 1247 s
    PASS  mutants      2 of 2 items passed, 1282 s
    PASS  drc          3 of 3 items passed, 1288 s
    PASS  constrained  19 of 19 items passed, 1344 s
    PASS  clocks       16 of 16 items passed, 1345 s
    PASS  exceptions   3 of 3 items passed, 1345 s
    PASS  sdc          21 of 21 items passed, 1345 s
    PASS  ir           2 of 2 items passed, 1360 s
    PASS  rtl          7 of 7 items passed, 1416 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rxe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

What these checks left out, as the report's notes say:

* DRC ran the kit's deck on 76 of the die's 380 windows, drawn at random; the other
  windows were not checked. 35,693 markers of 13 rules that stock blocks also
  break were not judged. The SRAMs have no layout and count by their LEF pins.
* LVS traced metal and vias to the cells' pins; ASAP7 has no device extraction.
* Timing through the SRAMs and their power rest on typical-only views and the
  specification's stated powers, so slack, power and IR drop there are estimates.
* The RTL comparison of the pipes, loader, dispatcher and counters rests on the
  project's equivalence proof from reset, and 2 of 36,797 compare points on random
  cycles. Equivalence ran with ``scan_en`` and ``test_mode`` at 0, and the scan
  outputs were not compared; the scan shift simulation covers the chains.
* The shift mode's crossings were not searched, and the reset's bypass in shift is
  listed with a reason and not verified.
* Antenna rules do not exist in the kit.

runs/signoff.csv holds the run's main figures, written by the sign-off command's
``--record`` option.
