Metal-only ECO rehearsal: revision 2
=====================================

We rehearsed the first metal-only change on a copy of release 2.1's final layout:
the revision register goes from 0x01 to 0x02, with no cell added, moved, resized or
removed. This is not a release. It shows that the base layers of 2.1 take a change
in metal alone, that the stage holds every other wire, and that the sign-off
command, with ``[frozen]`` keeping ``base_layers``, passes the result. The layout was
the working build of commit 5c3c7dd, whose layout scripts equal the release's.

Change list
-----------

``make metal-eco-rehearsal`` wrote the list from the tie pairs of the final layout
(``scripts/revision_changes.tcl``, ``REVISION=2``). Two bits change: bit 0 from its
tie-high cell to its tie-low cell, and bit 1 the other way::

    # Revision 0x01 to 0x02 of build/rxe/final/rxe.def, 2 bits changed
    # bit 0: 1 to 0, 2 readers from u_reg_port.g_revision\[0\].u_bit.u_high/H to u_reg_port.g_revision\[0\].u_bit.u_low/L
    connect _046280_/A3 _044420_
    connect _046280_/A2 _044420_
    # bit 1: 0 to 1, 1 reader from u_reg_port.g_revision\[1\].u_bit.u_low/L to u_reg_port.g_revision\[1\].u_bit.u_high/H
    connect _046287_/C2 _044414_

The other cell of each pair already drives a net of its own (``_044420_``,
``_044414_``), so no net was made.

The stage
---------

``flow/metal_eco.tcl`` moved the three pins, held the other 54,976 nets as special
wiring with their exact shapes, and routed the four nets whose pins changed. It then
compared the result with the start record by record::

    nets held           54976, as fixed shapes while the changed nets route
    nets rerouted       4
      _044414_
      _044420_
      u_reg_port.g_revision\[0\].u_bit.value
      u_reg_port.g_revision\[1\].u_bit.value
    against the start   records  differing
      instances          143518          0
      pins                  506          0
      supply nets             2          0
      held nets           54976          0
      vias                   21          0
      blockages              14          0
      other lines          1987          0
      instances include 84664 fill cells
    pins moved          3, 0 of them not in the change list
    open faults         0 on the rerouted nets
    router violations   0

The stage took 28 s at 4 threads (routing session 9 s, extraction 11 s), and the
whole rehearsal target 44 s with the synthesis of the RTL copy. A comparison of the
start's GDS with the result's in KLayout, layer by layer, found differences on ten
layers only, V1 and M2 to M6 with the vias between them, all inside the box from
(6.4, 87.4) to (14.6, 88.7) um around the revision pairs; M1 and every layer below
it are the same.

Timing before and after
-----------------------

The stage's own timing on its extraction, in the flow's constraints (functional
with the scan pins), against the start's final stage (as built) and that stage's
timing with every revision pair swapped:

=========================== ============ ==================== ===================
figure                      start (0x01) start, pairs swapped rehearsal (0x02)
=========================== ============ ==================== ===================
setup at SS, worst          +35.9 ps     +35.9 ps             +35.9 ps
hold at SS, worst           +27.8 ps     +27.8 ps             +27.8 ps
hold at FF, worst           +24.1 ps     +24.1 ps             +24.1 ps
hold at FF, ``reg_clk``     +24.5 ps     not reported         +25.5 ps
failing ends                0            0                    0
=========================== ============ ==================== ===================

Before the swapped hold repair (design review, finding V1), the same change on the
first 2.1 layout missed hold at FF by 249.8 ps (``reg_write`` to ``reg_rdata[1]``)
and 223.3 ps (``reg_addr[4]`` to ``reg_rdata[0]``): the paths that the new value
opens had never been timed, because the tie cell held the reading gate's other
input at a constant.

The sign-off command judged the rehearsal in both modes at SS, TT and FF with its
own extraction (``slack``, 36 of 36 items). Its figures: setup +70.2 ps and hold
+20.5 ps, the same worst ends as release 2.1's.

Equivalence
-----------

``make metal-eco-equiv`` proved the netlist synthesized from the patched RTL copy
(eco/revision-2/rtl.patch, revision 0x02) and the rehearsal's final netlist equal to
that RTL: ``prove.tcl: equivalent`` for both, in 28 s. The sign-off command's
``equiv`` and ``rtl`` checks passed on the same pair.

Sign-off
--------

``signoff run signoff/rxe_metal_eco.toml --out build/signoff-metal-eco`` judges the
rehearsal's layout against its own design description (the patched RTL copy, every
bench run with ``+revision=2``), with ``[frozen]`` starting at release 2.1's final
layout and keeping ``base_layers``, ``ports``, ``pins``, ``pin_order`` and
``outline``, and goals of 0 on cells added, moved, resized and removed.

``signoff run signoff/rxe_metal_eco.toml --record --out build/signoff-metal-eco``
took 14 minutes 32 seconds and wrote the configuration's rows of
runs/signoff.csv. The frozen check found no change to the base layers, the ports,
the pin shapes, the pin order or the outline, and the goals held: cells added,
moved, resized and removed 0 each, nets rerouted 4. Setup +70.2 ps and hold
+20.5 ps, shift setup +878.1 ps. Its verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 38 s
    PASS  grid         7 of 7 items passed, 48 s
    PASS  size         2 of 2 items passed, 49 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  design       14 of 14 items passed, 77 s
    PASS  bench        16 of 16 items passed, 122 s
    PASS  macros       11 of 11 items passed, 129 s
    PASS  crossings    11 of 11 items passed, 164 s
    PASS  equiv        6 of 6 items passed, 178 s
    PASS  parasitics   3 of 3 items passed, 210 s
    PASS  electrical   13 of 13 items passed, 211 s
    PASS  frozen       5 of 5 items passed, 218 s
    PASS  corners      11 of 11 items passed, 219 s
    PASS  slack        36 of 36 items passed, 219 s
    PASS  coverage     3 of 3 items passed, 225 s
    PASS  rtl          6 of 6 items passed, 245 s
    PASS  lvs          7 of 7 items passed, 301 s
    PASS  routing      6 of 6 items passed, 469 s
    PASS  constrained  19 of 19 items passed, 687 s
    PASS  exceptions   3 of 3 items passed, 687 s
    PASS  clocks       16 of 16 items passed, 687 s
    PASS  sdc          21 of 21 items passed, 688 s
    PASS  gatesim      24 of 24 items passed, 693 s
    PASS  mutants      2 of 2 items passed, 695 s
    PASS  drc          3 of 3 items passed, 701 s
    PASS  power        4 of 4 items passed, 777 s
    PASS  ir           2 of 2 items passed, 861 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rxe_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

An earlier run of the same configuration (17 minutes 59 seconds, before the
record rows existed) failed ``record``, which needs the configuration's own rows,
and ``faults``: the configuration had copied the main one's planted revision fault,
which patches rtl/, while the rehearsal's bench runs on the patched copy, so no
bench run could fail. The fault belongs to the main configuration and was taken
out of this one. Every other check passed in that run too.

What was not done: the rehearsal used no spare cell, so the rules for a change with
spares (the plan's section Spare cells and metal-only changes) are untried, and the
spare check, which fails by design on a changed revision, does not yet take the
list of a change's spares.
