Power recovery (release 3.0)
============================

The sign-off power check runs the locked sustained workload on the final netlist
at TT with ``clk`` at 900 MHz and extracted parasitics, and adds the specification's
stated SRAM power (1.69 mW a 256x64 macro, 2.82 mW a 256x128 macro) to each macro
whatever its activity. The tables below are written by ``scripts/power_table.py``
from that check's ``power/instances.tsv``, the final netlist and ``report.json``
(``make power-report``); the release 2.2 table from release 2.2's sign-off run
(build of commit a808784), the release 3.0 table from the working build of commit
13d81cc, whose sign-off run wrote the record. Each table's total equals the sign-off figure ``power_mw``.

By part
-------

=================================== ============ ============ ==========
part (mW)                           release 2.2  release 3.0  change
=================================== ============ ============ ==========
SRAMs, stated power                 21.42        21.42        0
SRAMs, their model                  25.79        16.43        -9.36
flip-flops, latches, clock gates    7.63         4.55         -3.08
clock tree buffers                  4.12         2.86         -1.26
other logic                         2.11         1.89         -0.22
total (``power_mw``)                61.07        47.15        -13.92
outside the macros                  13.86        9.30         -4.56
of which leakage, all cells         1.36         1.31         -0.05
=================================== ============ ============ ==========

Targets (signoff/rxe.toml goals): ``power_mw`` at most 52.0, met at 47.15 (22.8%
below 2.2); power outside the macros at most 10.4, met at 9.30 (32.9% below). The
stated SRAM power stays in both figures, and the supply drop is judged at that
power (0.64%, against 0.71% in 2.2).

Leakage. Of the 1.36 mW of leakage in 2.2, 1.29 mW is the ten macros' view
(0.129 mW each), which no change of the logic reaches. The cells' own leakage was
0.06 mW; the leakage stage brings it to 0.02 mW.

By unit
-------

Cells named by the tools are given the unit of the cells they drive (the script's
header says how). The clock tree is its own row.

============ ========= ========= ===================================================
unit         2.2 (mW)  3.0 (mW)  where the change comes from
============ ========= ========= ===================================================
u_pipe0      26.26     21.49     macro model 12.89 -> 8.19, report word gated
u_pipe1      26.27     21.50     macro model 12.90 -> 8.23, report word gated
u_loader     2.56      0.38      queue slots, accept register, window counts gated;
                                 storage 2.37 -> 0.26
u_reports    0.62      0.09      FIFO slots gated; storage 0.61 -> 0.08
u_counters   0.53      0.52      unchanged (the pipe banks count almost every cycle)
u_dispatch   0.47      0.05      queue slots and accept register gated
u_reg_core   0.17      0.18      counter freeze bit added
clock tree   4.12      2.86      the tree stops below each closed gate
spares       0.06      0.06      --
other units  0.01      0.01      --
============ ========= ========= ===================================================

Fixes, savings and timing cost
------------------------------

The fixes came in as one RTL change, so the savings are split by part from the two
tables above, not by separate runs.

* Macro clocks gated by their chip enables: the macros' model falls by 9.36 mW.
  Bytecode bank 1 of each pipe is never read in the workload (gate duty 0.000,
  2.42 -> 0.13 mW, its leakage alone), the stacks' gates open 22.7% of cycles
  (2.55 -> 0.68 mW), the bytecode bank 0 gates 89.2% and 89.4%, the payload banks
  97.0% and 97.6%. This saving is the model's figure: the macro views charge
  1.345 pJ on every clock edge whether or not the macro is selected, where a
  compiled production memory charges far less for an unselected cycle, so on
  silicon memories most of it would already be saved by the chip enable. Timing
  cost: the gate adds its delay in front of each macro, and the register tree
  now waits behind seven delay buffers (2.1: five) for the 75 ps lead at FF;
  the clock's mean insertion at SS rose from 347.3 to 405.7 ps. The lead at FF is
  83.5 ps at the least (aim 88, bound 75). Every gate's enable is a few gates after
  registers and meets the gate's setup with over 400 ps.
* Storage clocked only when written: flip-flops and gates fall by 3.08 mW and the
  clock tree by 1.26 mW. Behind a gate now: 9,274 of 11,891 flops (78.0%, against
  6,096 of 11,892 in 2.2), 117 gates (51 in 2.2), flop-weighted mean enable duty
  0.097. The enable multiplexers of that storage went too: 40,624 synthesized
  cells against 43,469 for 2.2's RTL. Timing cost: clock skew at the registers at
  sign-off rose from 20.2 to 37.9 ps, from the many small gated branches, which the
  tree builder balances coarsely; functional setup at SS is +70.1 ps against +70.2.
* Leakage stage (``flow/leakage.tcl``): cells whose worst setup path at SS keeps
  150 ps move from LVT to RVT after the routed ECO; a path that then ends under
  100 ps takes its moved cells back. 28,408 cells moved (32,728 tried, 4,320 back
  in 12 rounds); LVT 69.9% -> 16.1% of the cells. Saving: 0.13 mW on the first
  layout that had the stage against the same RTL without it (attempts 1 and 2
  below, different layouts), of it 0.04 mW leakage and the rest the RVT cells'
  smaller internal power. Timing cost: none on the worst paths (no path under
  100 ps holds a moved cell; the stage's own reading of functional setup 62.0 ->
  60.5 ps, from loads); hold at SS improved (28.1 -> 34.6 ps at the stage).
* Operand isolation was not tried. Other logic is 1.89 mW, 1.74 of it in the two
  pipes, whose stages carry a thread's data in 92% of cycles (issue rate 1.834 of
  2), so little toggles for nothing; isolating the compare's operands would put a
  gate on the compare loop. Listed in the README's open items.

Gate enable duties
------------------

From ``scripts/gate_duty.py`` on the workload's activity (``build/rxe/power/
gate_duty.txt``), by group:

=================================== ===== ========== =========================
gate group                          gates flops each duty (mean, min-max)
=================================== ===== ========== =========================
pipe thread contexts (2.1)          48    117        0.075 (0.000-0.122)
counter banks (2.1): engine, pipes  3     96, 192    0.179, 0.971, 0.977
loader queue slots                  6     264        about 0.03 each
loader window counts                32    9          about 0.01 each
loader accept register              1     265        0.159
dispatcher queue slots              6     64         under 0.01
dispatcher accept register          1     57         0.010
report FIFO slots                   8     64         under 0.01
pipe report words                   2     68         0.005
macros                              10    --         0.000 to 0.976 (above)
=================================== ===== ========== =========================

Threads 16 to 23 of both pipes are never loaded in the workload (duty 0.0005,
their resets).

Attempts
--------

====================================== ======== ============ ========= ========= =========
attempt                                commit   power (mW)   outside   setup SS  hold FF
                                                             (mW)      (ps)      (ps)
====================================== ======== ============ ========= ========= =========
release 2.2 (sign-off record)          a808784  61.07        13.86     +70.2     +20.5
1: storage and macro gates             b3f1776  47.26        9.41      +80.1     +20.8
2: report FIFO as registers, leakage   398fffa  47.13        9.29      +68.3     +20.6
   stage guarding the worst slack
3: leakage stage guarding every path   80e7395  47.15        9.30      +70.1     +20.6
4: synchronizers' first flops kept     13d81cc  47.15        9.30      +71.9     +20.6
   at LVT (working build)
====================================== ======== ============ ========= ========= =========

Attempt 1's sign-off run failed its rtl check only (the RTL reader made a memory of
the report FIFO's slots on separate gated clocks; fixed in attempt 2) and the DRC
and LVS checks, which read a GDS that had not been rebuilt. Attempt 2's leakage rule
kept the block's worst slack, a shift-mode path at 48.8 ps, and so let functional
paths fall from about 80 to 68.3 ps; attempt 3 takes no path under 100 ps. Every
attempt met both power goals; the sign-off runs of attempts 2 and 3 failed only
their record check, before the record was written. Between attempt 3 and 4 a run
that kept both flops of every synchronizer at LVT passed sign-off with hold at FF
of +18.7 ps (the register port reset synchronizer's second flop into the next
register), under the 20 ps margin; attempt 4 keeps only the first flops, which set
the resolution time.

Release 3.1: payload reads by bank
----------------------------------

Release 3.0's payload banks were open in 97% of cycles, since every compare read
both 128-bit banks. Release 3.1 reads only the bank or banks that hold a compare's
bytes. The sign-off power check on the locked workload, release 3.0's release build
against release 3.1's working build (commit e093e32, the layout of run B of the
clock tree record; run A, without the clock balance, read the same to 0.001 mW):

=================================== ============ ============ ==========
part, mW                            release 3.0  release 3.1  change
=================================== ============ ============ ==========
SRAMs, stated power                 21.42        21.42        0
SRAMs, their model                  16.43        13.62        -2.81
flip-flops, latches and clock gates 4.55         4.51         -0.04
clock tree                          2.86         2.95         +0.09
other logic                         1.89         1.91         +0.02
total (``power_mw``)                47.15        44.41        -2.74
outside the macros                  9.30         9.37         +0.07
of which leakage, all cells         1.31         1.31         0
=================================== ============ ============ ==========

Both goals of signoff/rxe.toml are met: ``power_mw`` 44.41 against 45.0, and 9.37 mW
outside the macros against 9.4. The saving is the macros' model's alone, stated apart
as in release 3.0: that model charges its clock energy on every edge that reaches a
macro, so one 128-bit read in place of two saves it a full macro's edge, while a
compiled production memory would save less. Each payload bank's gate is now open in
0.682 to 0.698 of the workload's cycles (``scripts/gate_duty.py``; bound 0.75), against
0.970 to 0.976. Outside the macros the clock tree costs 0.09 mW more: the macros'
gates are ICGx8DC in place of ICGx2, and the tree is rebuilt (runs/clock-tree.rst).

The clock tree's attempts were judged against these goals too. Splitting the wide
gated subtrees into gate copies (run a8, 325 copies) read 45.79 mW, clock power 4.41
mW against 3.10, and 10.75 mW outside the macros; macro gates of ICGx5 with no split
(run e7) read 44.48 mW and 9.44 mW outside the macros, and e7 with only the loader's
queue slot gates split (run e10, 52 copies) 44.75 and 9.71 mW. Each misses the goal
outside the macros, so the release builds none of them.
