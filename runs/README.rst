Runs
====

One row for each run that decided something. Setup and hold are the worst slack of
``clk`` at the stage's own timing: SS for setup and FF for hold, with ideal clocks
before the clock tree. Synthesis slack is the synthesis tool's own path report,
which counts wires by fanout and has no buffers. Overflow is the number of
global-route edges over capacity in the placement's congestion estimate. Area is
the standard-cell area without macros. The commit is the one whose files the run
used, with ``THREADS`` set as the row says.

=========================== ======= =========== ========= ======== ========== ========= ===== ==========
run                         commit  stage       WNS (ps)  TNS (ps) hold (ps)  overflow  DRC   area (um2)
=========================== ======= =========== ========= ======== ========== ========= ===== ==========
synthesis, 16 threads       2a78e11 synthesis   -109      --       --         --        --    5,453
synthesis, 20 threads       2a78e11 synthesis   -105.1    --       --         --        --    6,030
synthesis, 24 threads       2a78e11 synthesis   -104.5    --       --         --        --    6,632
placement, 16 threads       2a78e11 placement   +202.7    0        -12.9      34        --    6,651.5
placement, 24 threads       2a78e11 placement   +138.1    0        -13.2      99        --    8,040.6
first full pass             3e01abe sign-off    +141.2    0        +3.4       0         270   8,809.2
final pass                  86d3dcf sign-off    +148.9    0        +6.2       0         0     8,881.2
second pass, die goal       c9cd195 sign-off    +160.3    0        +20.7      0         0     9,403.3
second pass                 8c9396b sign-off    +169.2    0        +20.5      0         0     9,459.0
release 1.0                 4a427f8 sign-off    +168.9    0        +21.7      0         0     9,457.9
hold repair, working build  f0c1fc2 sign-off    +132.7    0        +22.8      0         0     8,588.0
release 1.1                 8021d3b sign-off    +132.7    0        +22.8      0         0     8,588.0
reset-length ECO, working   64e15bd sign-off    +132.6    0        +22.8      0         0     8,588.1
release 1.2                 888a7c9 sign-off    +132.6    0        +22.8      0         0     8,588.1
1.2's layout at 1.111 ns    c15d60c final STA   -18.3     -127.8   +24.1      --        --    8,588.1
900 MHz run A               9c79af2 final STA   +58.9     0        +24.1      --        --    8,594.3
900 MHz run B               9c79af2 final STA   +41.0     0        +24.1      --        --    8,597.3
900 MHz run C               b4595b6 final STA   +61.1     0        +24.1      --        --    --
900 MHz run D               b4595b6 final STA   +23.8     0        +24.1      --        --    8,594.7
900 MHz run E               b4595b6 final STA   +25.0     0        +24.2      --        --    8,594.7
900 MHz run F               e3b07e1 final STA   +56.8     0        +24.1      --        --    8,596.3
900 MHz, working build      e3b07e1 sign-off    +62.8     0        +22.1      0         0     8,596.3
release 2.0                 03009d9 sign-off    +62.8     0        +22.1      0         0     8,596.3
2.1, first spares           347ca74 sign-off    +78.9     0        +23.1      0         0     8,724.4
2.1, port drivers, lead 88  431c468 final STA   +35.9     0        +24.1      --        --    8,764.9
2.1, working build          5c3c7dd sign-off    +70.2     0        +20.5      0         0     8,764.9
metal-only rehearsal, rev 2 5c3c7dd metal ECO   +35.9     0        +24.1      --        0     8,764.9
release 2.1                 1ead283 sign-off    +70.2     0        +20.5      0         0     8,764.9
2.2 counter freeze, working a808784 sign-off    +70.2     0        +20.5      0         0     8,764.9
release 2.2                 17a114e sign-off    +70.2     0        +20.5      0         0     8,764.9
3.0, storage and SRAM gates b3f1776 sign-off    +80.1     0        +20.8      0         --    8,413.2
3.0, leakage, worst guard   398fffa sign-off    +68.3     0        +20.6      0         0     8,432.2
3.0, leakage, every path    80e7395 sign-off    +70.1     0        +20.6      0         0     8,432.2
3.0, working build          13d81cc sign-off    +71.9     0        +20.6      0         0     8,432.2
=========================== ======= =========== ========= ======== ========== ========= ===== ==========

The rows marked *final STA* are the project's own timing of the final layout with
``scripts/timing_classes.tcl`` (functional mode, extracted parasitics, one corner a
session). Runs A and B ran on the working tree on top of 9c79af2 with the first
forms of the hold guards, and runs D and E on top of b4595b6 with the routing and
guard changes that e3b07e1 commits; speed-grade.rst says what each held. The row
*2.1, port drivers, lead 88* is the final stage's own timing (flow SDC) of that
commit's build, and the rehearsal's row the metal-only ECO stage's own timing of its
result; release-2.1.rst and metal-eco-rehearsal.rst give the sign-off figures.

The sign-off rows give the sign-off command's slack over both modes and all
corners on extracted parasitics, its DRC markers outside the rules that stock blocks
also break, and zero overflow and router violations from the flow.

Records: threads.rst (the size rule and the choice of ``THREADS``), own-checks.rst
(each own check failing on a broken input), first-full-pass.rst, final-pass.rst and
second-pass.rst, boundary-check.rst (timing through the views against flat),
release-1.0.rst, hold-repair.rst (where the hold repair of release 1.0 stood, the
attempts that removed it, and the figures before and after), release-1.1.rst,
release-1.2.rst and reset-length-eco.rst (the functional ECO of release 1.2: cause, the bench run
before and after, mutants of the changed line, the ECO stage and its frozen
figures; its stage and patches are in release 1.2's commit), speed-grade-baseline.rst
(release 1.2's layout timed at 1.111 ns, by path class), speed-grade.rst (the 900 MHz
runs at their causes), clock-skew.rst (why skew grew after routing, and the routing
change), release-2.0.rst (the release build of the 900 MHz grade), release-2.1.rst (spare cells,
the revision register and their release build) and metal-eco-rehearsal.rst (revision 2
set in metal on a copy of release 2.1's layout; not a release; its targets and
configuration are in release 2.1's commit), counter-freeze-eco.rst (release 2.2: the
counter freeze in metal only on release 2.1's layout, its spares, distances and
delays, frozen figures, timing, equivalence, GDS layers and bench) and
release-2.2.rst (its release build), power-recovery.rst (release 3.0: power by part and
unit before and after, each fix with its saving and timing cost, gate enable duties, the
model's share and each attempt; from release 3.1 also the payload reads by bank),
release-3.0.rst (its release build), clock-tree.rst (release 3.1: release 3.0's clock
tree by register group, each attempt at the skew and insertion, the clock balance on the
routed database; from release 3.2 also that base's tree against 3.1's), release-3.1.rst
(its release build) and release-3.2.rst (its release build, and the bench before and
after the captures' change). The run on c9cd195 failed only the die area goal and the record
of figures (second-pass.rst).
signoff.csv is written by the sign-off command's ``--record`` option, not by hand.
