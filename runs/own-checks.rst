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
