Own checks on bad inputs
========================

Each check that the project writes was run once on a deliberately broken input and
failed as it should. The broken inputs were copies in scratch build folders and are
not kept. The commands are given where they are short.

Floorplan and memory map check
------------------------------

A copy of the placed DEF with the pipe 0 stack macro turned from N to E::

    sed -E '/- u_pipe0\.u_stack\.u_bank\.u_ram fakeram_256x64/ s/\) N ;/) E ;/' \
        build/rxe/place/rxe.def > bad_rotated.def
    DEF=bad_rotated.def STAGE=place openroad -exit scripts/check_floorplan.tcl

It printed ``FAIL macro placement: u_pipe0.u_stack.u_bank.u_ram is turned R270``
with failures on overlap, an open 12.284 um channel, pins facing a macro and halos,
and ended ``check_floorplan: 4 checks failed`` with exit 1. A copy with an extra
fakeram_256x64 instance gave ``11 macro instances, not 10``, ``7 instances of
fakeram_256x64, not 6`` and ``u_spare.u_ram is not in the memory map``.

Chain rules of the floorplan check (release 1.1)
------------------------------------------------

The chains are stitched along the clock tree after it is built, and the check on
the final layout now follows the clock tree stage's chain file flop by flop and
requires chains 0 to 6 to be within one flop of each other. On the working build
of commit 402dad3:

* A copy of ``build/rxe/cts/scan_chains.txt`` with stages 700 and 701 of chain 3
  swapped, given as ``CHAINS``, gave ``FAIL scan chain order: chain 3 departs from
  the chain file at flop 700: u_loader.g_queue[1].g_slot[0].data[17]$_DFFE_PP_ in
  the layout, u_loader.g_queue[1].g_slot[0].data[20]$_DFFE_PP_ in the file`` and
  exit 1.
* A copy of the final layout in which ``scan_out_buffer_0`` takes chain 0 five
  flops before its end (a short script on the database: the buffer's input moved to
  that flop's output, the next flop's scan input cut) gave ``FAIL scan chains: 5
  scan flops are in no chain`` and ``FAIL scan chains: chains 0 to 6 differ in
  length by more than one flop: 1671 1677 1677 1676 1677 1677 1677``, exit 1.

The hold repair report (``scripts/hold_report.tcl``) judges nothing; it stops with
an error when a pin it names is not in the timing graph or a clock arrival cannot
be read.

SLVT share
----------

A copy of the placed DEF with every LVT cell renamed to its SLVT twin gave
``vt_share: FAIL, SLVT is 100.0 %`` and exit 1. A missing DEF also exits 1.

Scan shift simulation
---------------------

A copy of the placed netlist with the scan input of ``u_pipe1.rd_abort`` (chain 3,
stage 700) tied to 0 gave ``SCAN MISMATCH chain 3 in shift cycle 706`` and ``SCAN
FAIL chain 3 is broken`` with exit 1. A copy with stages 700 and 701 of chain 3
swapped keeps the chain's length, and failed on the stage comparison with 1252
mismatches.

Four-state reset check
----------------------

A copy of the RTL with the reset of ``mr_valid`` removed from the report queue
gave ``XCHECK MISMATCH at 3.750 ns: mr_valid is x`` and ``XCHECK FAIL``. A netlist
copy with the D pin of ``u_reports.mr_valid`` tied to its own output failed alike.

Synthesis and platform checks
-----------------------------

An RTL copy with one bytecode bank missing stopped synthesis with ``4 instances of
fakeram_256x64, expected 6``. A platform copy with a planted fakeram7_256x256 file
and a configuration line naming it failed the set-up script's check.

Equivalence
-----------

A synthesized netlist with one NOR2 replaced by a NAND2 gave ``NOT-EQUIVALENT``
with exit 1.

Layout constraint check
-----------------------

The check after placement failed on a constraint name that matches nothing, on a
missing reset input delay (two unconstrained endpoints), on a macro moved onto
another, and on 16 supply pins left on no net by the scan output buffers. The last
was a real fault of the flow, mended by a ``global_connect`` after placement repair.

Scan enable report
------------------

The report on the final layout with the functional constraints, which hold
``scan_en`` at 0, found the tree but no timed path from ``scan_en``, printed ``no
path`` for each clock and corner and ended with ``a scan enable path is missing or
fails`` and exit 1.

ECO stage
---------

The ECO script run from a copy of the flow folder with a hold margin of 30 ps and
no rounds allowed ended with ``after 0 rounds hold is 20.3 ps against a margin of
30.0 ps`` and exit 1.

Hand-off memory map
-------------------

A copy of the README whose memory map table gives bank 0 of the bytecode as
``words 0 to 127`` made scripts/memory_map.tcl print ``the README's table differs
from the layout`` with both lists, and exit 1.

Hand-off constraints
--------------------

scripts/handoff_sdc.tcl given the functional constraints with their input driving
cell still in them stopped with ``holds set_driving_cell`` and exit 1.

Release 1.1 base check
----------------------

``make base-check`` with ``RELEASE_1_1_RECORD`` pointed at a copy of the release 1.1
record whose GDS checksum ends in ``da8`` instead of ``da7`` printed ``base check:
build/rxe/final/rxe.gds is eadbfa59...6da7, release 1.1 has 'eadbfa59...6da8'`` and
stopped with exit 1.

Reset-length run on release 1.1's RTL
-------------------------------------

``make reset-length-base`` fails itself when the run passes. On the release 1.1
RTL that the target builds, the run failed as it must, and the target printed::

    [3563000] ERROR 1-edge reg_rst_n pulse, read cut 3 edges in: stale reg_ack 1 at the edge that takes the read of 0180
    BENCH FAIL 1-edge reg_rst_n pulse, read cut 3 edges in: stale reg_ack 1 at the edge that takes the read of 0180 (10 errors)

Spare and revision check (release 2.1)
--------------------------------------

``scripts/spare_check.tcl`` compares every spare and revision tie cell of a layout,
with its nets, against the record that placement writes when it puts them down, and
holds the spare flops to the scan enable port, a clock port and the chain file, and
the revision to the RTL's. On the working build of commit 4c9d22b, with the
placement record and chain file of that build:

===================================================== ======================================================
input                                                 result
===================================================== ======================================================
the final DEF as built, ``REVISION=0x01``             ``SPARE CHECK PASS`` (757 cells, revision 0x01)
``spare_c05_nand2_0`` moved by one site               ``FAIL unchanged: spare_c05_nand2_0 was ... 167184
                                                      17010 ..., is ... 167238 17010 ...``, exit 1
``spare_c05_flop`` SE moved onto its tie net          ``FAIL spare_flops: spare_c05_flop SE does not come
                                                      from scan_en``, exit 1
the final DEF as built, ``REVISION=0x02``             ``FAIL revision: the tie cells give revision 0x01,
                                                      the RTL 0x02``, exit 1
the metal-only rehearsal's DEF (revision 2),          four ``FAIL unchanged`` lines naming the moved
``REVISION=0x01``                                     readers of bits 0 and 1, and ``FAIL revision: the tie
                                                      cells give revision 0x02, the RTL 0x01``, exit 1
===================================================== ======================================================

An earlier version of the check, without nets in its record, passed a spare flop's
scan enable moved onto its tie net and a revision of 0x05; the design review
(finding V3) found that, and the version above fails both.

Metal-only ECO stage
--------------------

``flow/metal_eco.tcl`` stopped on each of these change lists with an error naming
the line: bad syntax, an unknown instance, an unknown pin, a supply net, a supply
pin, a pin named twice and an empty list. With a test hook after the splice (in a
scratch copy of the script), a fill cell moved and a held wire shortened gave one
instance and one held net differing and 5 router violations, a via removed gave
``open: no wire reaches _063172_/B1``, and a pin connected outside the list gave
``spare_c00_buf_0/Y not in the change list``, each with exit 1 and no outputs
written. ``scripts/revision_changes.tcl`` stopped on a missing pair, readers split
over both cells of a pair, and ``REVISION`` of 300 or ``x``. These runs were made on
release 2.0's and 2.1's final layouts before the stage was committed.

Revision-bit fault
------------------

The sign-off configuration plants ``tests/faults/revision_bit.patch`` (revision 0x03
for 0x01), which must fail the bench. In the sign-off run of commit 347ca74 the
faults check passed, 1 of 1: the bench failed on the planted fault. By hand, the
bench failed every run on revision 0x03 and 0x00 with ``revision register: read
00000003 from 00000010, expected 00000001``.

Spare check with a change list
------------------------------

From release 2.2 ``scripts/spare_check.tcl`` takes the change list of a metal-only
change (``USED``). The spares that the list names must carry exactly the list's
nets on the named pins and the record's on the others, every used gate output must
drive a pin, and every other spare must stay tied with an open output. Runs of the
script by hand, on commit a3b64f2's build:

===================================================== ======================================================
input                                                 result
===================================================== ======================================================
release 2.2's final DEF, its change list,             ``SPARE CHECK PASS``: 757 cells, 20 used as the
``REVISION=0x02``                                     list says; 608 gates tied; 57 flops, 1 used
release 2.2's final DEF, the list without its lines   ``FAIL unchanged: spare_c36_oa21_0 ... is ...
for ``spare_c36_oa21_0`` (an unlisted spare           {A1=scan_link_4_55446 A2=net4883 B=_014203_
connected)                                            Y=fz_enable_engine}``, four ``FAIL spare_gates``
                                                      lines (inputs off the tie net, output driving 1 pin),
                                                      exit 1
release 2.1's final DEF, the list's freeze lines      20 ``FAIL unchanged`` lines (``spare_c23_ao21_0 is
(every listed spare left tied), ``REVISION=0x01``     ... {A1=spare_c23_tie_net ...}, the record and change
                                                      list give ... {A1=fz_addr_3_not_4 ...}``), 19 ``FAIL
                                                      spare_gates: ... is used but drives no pin``, ``FAIL
                                                      spare_flops: spare_c24_flop D is on
                                                      spare_c24_tie_net, the change list gives fz_next``,
                                                      exit 1
===================================================== ======================================================

The first version of the list handling applied the list to the record and to the
layout alike, and passed the second case; the version above compares the layout as
it is with the record changed by the list.

GDS layers of a metal-only change
---------------------------------

``scripts/gds_compare.py`` (KLayout) XORs every layer of release 2.2's GDS with the
base's and fails when a layer other than M1 to M9 and V1 to V9 differs. On release
2.2's GDS it passed with 12 differing layers, M2 to M7 and V1 to V6 (4 minutes).
On a copy of that GDS with one 0.1 x 0.5 um box added on the gate layer (7/0) it
gave ``base layers that differ: 7/0 Gate drawing`` and ``GDS COMPARE FAIL``, exit 1.

Directed counter freeze run
---------------------------

``make freeze-edges-2.2`` runs eco/counter-freeze/freeze_edges_tb.sv (written for
the design review of release 2.2) through ``scripts/freeze_edges.tcl`` on the
patched RTL and on release 2.2's final netlist: 49 edge cases, core and register
port resets around the write; both passed. On a copy of the patched RTL with the
planted fault of the release 2.2 configuration (the bit takes bit 0 of the word) the
script reported ``counter freeze edge run FAILED`` with 38 failing cases, exit 1.

Timing stop of the metal-only stage
-----------------------------------

From release 2.2 ``flow/metal_eco.tcl`` also fails on failing ends of the layout as
built. With constraints that add 150 ps of setup uncertainty on ``clk`` to the
flow's, on release 2.2's change list, it stopped with ``timing fails as built: 267
setup at ss, 0 setup at ff, 0 hold at ss, 0 hold at ff failing ends``, exit 1.

Release 3.0 checks
------------------

The directed freeze run moved to tests/freeze (``make freeze-edges-final``) and now
reaches a netlist through the counters' event flops and the register core's state
flops by their register names, which every synthesis of the RTL keeps, instead of
release 2.1's numbered nets. It passes on the RTL and on release 3.0's final netlist
(74 cases each). ``make freeze-edges-faults`` runs it on two patched copies of the
RTL and requires it to fail on both: tests/freeze/freeze_bit.patch (the bit takes
bit 0 of the word) gave ``FREEZE EDGES FAIL, 38 failures in 74 cases`` and
tests/freeze/pipe_freeze_late.patch (the pipe banks see the bit one edge late)
``FREEZE EDGES FAIL, 2 failures in 74 cases``, on the working build of commit
80e7395. The runner also failed on a synthesized netlist with one event flop
renamed (``no instance in the netlist is named after register ...``) and on a copy
with pipe 1's gate reading the inverted bit (33 failures).

``scripts/power_table.py`` and ``scripts/gate_duty.py`` run on tests/power, a
15-instance netlist with its power report and activity, in ``make
power-scripts-check`` (part of ``make ci``), which requires each to pass on it and
to fail with its reason on a bad copy: a power that is not a number (``a power of
u_unit.bits[0]$_DFF_P_ is not a number``), a missing column (``the header lacks the
column leakage_w``), a wrong stated SRAM power (``the table adds up to 4.119 mW but
tests/power/report.json has power_mw 4.309 mW``), a gate's enable missing from the
activity, a gate over its duty bound and a bound that matches no gate. On release
2.2's files the table failed alike on a copy with renamed instances. The gate duty
bounds of ``make power-report`` failed on a copy of release 3.0's workload activity
with bytecode bank 1's gate enable at duty 1.000: ``u_pipe0.u_bytecode.u_bank1.
u_gate.u_icg has an enable duty of 1.000, over its bound of 0.050``, exit 1.

The placement stage counts the spare clusters within 15 um of the register core's
and the counters' registers and fails under two. On release 3.0's placed database,
with four asked, it gave ``u_reg_core has 2 spare clusters within 15.0 um of its
registers, under 4``.

The leakage stage fails when a path under 100 ps at SS still holds a moved cell or
setup ends under its start, and when hold ends under the ECO's margin. Its first
version read the revert step's bound in the wrong unit, stopped reverting at
0.1 ps, and failed with ``setup at ss is 0.1 ps after the stage, against 48.8 ps
before``, exit 1. It also fails when no synchronizer flop matches its kept names
(not seen failing: the names are in settings.tcl and match five flops).

Release 3.1 checks
------------------

On the working build of release 3.1 (the layout of runs/clock-tree.rst, run A):

- Clock report bounds (``scripts/clock_report.tcl`` with ``BOUNDS``): with
  ``skew=40 insertion=300 port_skew=5`` it printed ``FAIL: insertion is 317.7 ps,
  over its bound of 300 ps`` and ``FAIL: port_skew is 6.9 ps, over its bound of 5
  ps`` and ended with exit 1; with the project's bounds it fails on the two skew
  bounds (33.1 and 31.5 ps on run A, 24.0 and 28.0 ps on run B, against 20.2), which ``make clock-bounds-final`` takes
  as the listed misses of ``CLOCK_MISSES``. Given ``SPEF_SS`` without ``SPEF_FF``
  it stopped with ``SPEF_SS and SPEF_FF go together`` (it used to fall back to
  placement estimates).
- Hold report bound: with ``HOLD_CELLS_MAX=3000`` it printed ``FAIL: 3239 hold
  cells, over the bound of 3000`` and ended with exit 1.
- Clock group report (``scripts/clock_groups.tcl``), on copies of release 3.0's
  databases: with both report gates renamed it reported them unclassified and
  ``register group 'report gates' is empty``; with a missing SPEF it stopped on the
  missing parasitics; given one SPEF it asked for both; checked against another
  stage's clock report it reported both corners as not matching. Each ended with
  exit 1.
- Directed payload read run (``scripts/payload_reads.tcl``): with
  tests/payload/wrong_bank.patch (the spill test from 11, so a compare at offset
  bits 3:0 of 10 reads one bank) ``PAYLOAD READS FAIL, 692 failures`` (19 reports,
  673 bytes; ``make payload-reads-fault`` repeats it in every ``make signoff``);
  with tests/faults/payload_bank_enable.patch 8048 failures; on a netlist copy with
  one byte flop renamed it did not start (``no instance ... u_pipe1.cm_bytes[6][7]``);
  with two byte flops swapped 1814 byte failures; on an RTL copy that never raises
  ``mr_valid`` it stopped after 20 us with nothing moving; with no simulator it gave
  no verdict. Each ended with exit 1. Its "no compare checked" and "offset not
  covered" failures were not seen, since no input short of editing the bench reaches
  them.
- The held sign-off bench on tests/faults/payload_bank_enable.patch: bench FAIL, 9
  of its 12 runs failing; on tests/payload/wrong_bank.patch only 1 of 12 runs fails
  (``limits``), so the spill threshold rests mainly on the directed run.
- Payload gate duty bound (``GATE_DUTY_BOUNDS``, 0.75): ``scripts/gate_duty.py`` on
  release 3.0's final netlist and workload activity, where every compare read both
  banks, printed ``gate_duty: 4 gates over their duty bound:
  u_pipe0.u_payload.u_bank_hi.u_gate.u_icg has an enable duty of 0.970, over its
  bound of 0.750`` and ended with exit 1; release 3.1 reads 0.682 to 0.698.
