Clock tree of the gated design (release 3.1)
============================================

Release 3.0 added 117 clock gates. Its routed clock at the registers of ``clk`` had
37.4 ps of skew at SS (37.9 ps by the sign-off timer), against 20.2 ps in release 2.2,
a mean insertion of 405.7 ps at SS against 347.3 ps, and 3,762 hold cells against
3,276. This record reads release 3.0's tree by register group, says where the skew
and the insertion came from, and gives each change of release 3.1 with its effect.
Every figure here is from the project's clock report (``scripts/clock_report.tcl``)
or clock group report (``scripts/clock_groups.tcl``) on the routed, extracted layout
unless it says the tree stage; each attempt was one full build from synthesis to the
final layout at four threads.

Release 3.0's tree by group
---------------------------

``make clock-groups-final`` on release 3.0's own build (``clk``, ps; "against all" is
the group's mean less the mean of all registers):

========================= ========= ============================ ============================ ==========
group                     registers tree stage SS least/mean/max routed SS least/mean/max       against
                                                                                              all, SS
========================= ========= ============================ ============================ ==========
free                      2,470     398.3 / 407.4 / 415.0        390.8 / 400.8 / 414.3        -4.9
thread context gates      5,616     397.9 / 410.1 / 422.0        391.3 / 406.7 / 421.3        +1.0
counter gates             480       409.6 / 412.5 / 417.5        402.4 / 405.7 / 410.9        -0.0
queue and FIFO slot gates 2,432     401.9 / 410.6 / 422.0        396.2 / 407.3 / 426.4        +1.6
window gates              288       410.5 / 413.6 / 420.2        403.9 / 407.9 / 414.1        +2.2
accept gates              322       409.3 / 412.6 / 420.7        406.0 / 409.3 / 419.7        +3.6
report gates              136       410.4 / 416.6 / 421.9        410.5 / 413.6 / 428.2        +7.9
spares                    53        403.8 / 408.6 / 414.2        397.1 / 403.1 / 412.4        -2.6
all                       11,797    397.9 / 410.0 / 422.0        390.8 / 405.7 / 428.2        
========================= ========= ============================ ============================ ==========

At FF the same layout read 234.0 / 245.7 / 258.2 ps at the tree stage (24.1 ps of
skew) and 229.6 / 242.8 / 259.5 ps routed (29.9 ps).

Where the skew came from. The latest pins were ``u_pipe0.rpt_window`` behind pipe 0's
report gate (428.2 ps), the earliest a free register of the loader (390.8 ps). The
group means lie within 12.8 ps of each other; most of the skew lies inside the gated
subtrees. With every subtree's mean moved onto the mean of all, 30.8 ps of skew
would remain. A gate's own spread follows the span of its flops (correlation 0.90
over the 107 register-tree gates): a window gate's 9 flops within 10 um spread
0.2 ps, a queue slot's 264 flops over up to 254 um spread up to 27.7 ps, a thread
context's 117 flops over about 180 um 12.8 ps. The slot gates stood 18 um, the
accept gates 24 um from the centre of their flops. Routing took every group 3 to
7 ps earlier than the tree stage's estimate, the free registers most (6.6 ps) and
the gated groups least (3.0 to 3.4 ps), and single leaves of wide gated subtrees up
to 16 ps later.

Where the insertion came from. The macros' gates (ICGx2, the size that synthesis
gave) took 80 to 113 ps from CLK to GCLK at SS for the 25 fF clock pin of a macro,
some stood up to 43 um from that pin, and the tree builder made five levels of
buffers for the macro branch's ten pins (202 ps at SS to the latest gate). The
register tree then waited behind seven BUFx12 delay stages (about 21 ps each at
SS) for the macros' 88 ps lead at FF.

Changes and attempts
--------------------

All attempts build the release 3.1 RTL (payload reads by bank, revision 0x04).
Skew is at the registers of ``clk``; insertion is the mean at SS; "tree" is the
clock tree stage's estimate, "routed" the final layout.

==== ====================================================== ============ ============= ========= =========
run  change                                                 tree SS / FF routed SS/FF  insertion setup SS
                                                            skew, ps     skew, ps      SS, ps    (flow), ps
==== ====================================================== ============ ============= ========= =========
a0   release 3.0's flow on the 3.1 RTL                      16.0 / 18.5  33.7 / 32.4   426.2     47.2
a1   macro gates ICGx8DC, at their macro's clock pin        20.7 / 18.3  46.5 / 39.9   403.5     42.6
a2   macro branch by hand: a buffer at the port, one per    20.7 / 18.3  42.5 / 34.7   373.3     21.5
     pipe at the centre of its five gates
a5   register-tree gates split at 60 um, copies at the      17.7 / 15.7  27.9 / 22.3   373.1     16.4
     centre of their flops; skew limit 12, no useful skew
a6   as a5, parts down to 2 flops                           20.2 / 19.2  28.2 / 20.9   378.5     24.1
a7   as a5, clock nets held to 1.2 times their              17.7 / 15.7  28.0 / 22.3   373.1     16.9
     half-perimeter in routing
a8   as a5, tree estimated with the extraction rules        14.6 / 15.6  24.3 / 22.7   376.4     17.4
a9   as a8, leaves of at most 20 pins within 25 um          22.9 / 19.5  29.5 / 26.2   362.1     35.1
e1   as a8, split at 40 um                                  14.0 / 14.8  21.7 / 20.3   371.7     6.1
e2   as a8, skew limit 6 ps, leaf slew aim 30 ps            12.4 / 12.1  25.5 / 19.7   364.9     --
e3   as a8, split at 30 um                                  14.4 / 13.4  23.5 / 21.6   370.4     22.8
e4   as e1, skew limit 6 ps, leaf slew aim 30 ps            12.0 / 11.2  21.0 / 18.7   378.9     17.6
e5   as e4, leaf slew aim 25 ps                             18.3 / 16.9  37.3 / 32.2   370.9     20.6
e6   as e4, split at 50 um                                  14.2 / 16.6  25.4 / 24.1   371.0     42.2
A    as a8 with no split, skew limit 6 ps                   17.8 / 19.3  33.1 / 31.5   354.4     27.1
e7   as A, macro gates ICGx5                                --           28.3 / 24.0   368.3     36.9
e9   as e7, the loader's and dispatcher's queue slot gates  --           29.2 / 18.4   377.3     49.6
     split at 60 um (64 copies)
e10  as e7, the loader's queue slot gates split at 60 um    --           22.8 / 23.0   386.1     43.3
     (52 copies)
B    released: as A, with the clock balance in the ECO's    17.8 / 19.3  24.0 / 28.0   356.2     26.7
     first two rounds (22 clock cells resized)
==== ====================================================== ============ ============= ========= =========

The clock balance (run B) works on the routed, extracted database. Resizing the
clock cells on the path to the latest or the earliest register moves that subtree by
a few picoseconds (the latest leaf of run A, ``clkbuf_leaf_0__12841_``, from BUFx12 to
BUFx16f: -5.3 ps at that pin, skew 33.1 to 30.1 ps at SS). One move at a time, and
only those that lower the skew, took it to 24.8 / 27.6 ps on the wires as routed in
14 moves. Routing those moves again put one leaf 14 ps later than the balance had it
(38.4 ps at SS), so the second round balances again on the new wires (8 moves); the
third round's repairs left 24.0 / 28.0 ps. A first try that resized every leaf off
the mean by more than 2 ps at once (366 leaves) raised the skew to 28.6 ps and was
undone. The balance resizes only: the sign-off power check read 9.372 mW outside the
macros for run B against 9.372 for run A. What is left at FF is one leaf of the
loader's second queue, slot 2 (232.0 ps, 4.7 ps after the next), whose driver and gate
no size moves without raising the skew elsewhere.

(The flow's setup figure is the worst over its own constraints, whose worst paths are
``scan_en`` into scan-enable pins; the functional mode's sign-off setup is given in
the release record.) Also tried, with no gain: the tree builder's own copies of clock
gates (``-clone_clock_gates``, which made none, since the gates are kept from repair),
its retuning of the standing tree at the clock tree stage (skew 18.9 to 19.4 ps) and
on the routed tree (every round undone: it counts the macro branch's lead, and then
every edge of both corners, as skew of ``clk``, 238 and 40.7 ps), and a scripted
resizing of the leaf drivers that hold the latest and earliest registers on the
extracted wires, whose first round raised the skew (24.3 to 28.6 ps) and was undone.

What each change gave:

- The macro gates at ICGx8DC and at their pins cut CLK to GCLK from 80 to 113 ps to
  36 to 38 ps at SS (18 ps at FF), and the hand-built branch brought the macros'
  clock to 158 to 190 ps at SS. The register tree now waits behind five delay stages
  instead of seven: mean insertion 354.4 ps at SS (405.7 in release 3.0), 317.7 ps
  less the gates' own delay, against the target of 347.3 ps.
- Splitting the wide gated subtrees is what lowered the routed skew: 42.5 ps to
  27.9 ps at 60 um, 21.7 ps at 40 um, 21.0 / 18.7 ps with the tighter tree limits.
  Reading the extraction rules before the tree took 3.6 ps more off at SS. Parts
  smaller than 40 um, or of fewer than 8 flops, gave more trees whose means the
  builder balances in coarse steps, and the skew rose again.
- Splitting costs clock power. Each copy of a gate moves the buffers that spread its
  part of the flops from below the gate, where they switch only while the gate is
  open (10% of cycles in the workload), to above it, where they switch in every
  cycle. On a8's layout (325 copies) the sign-off power check read 45.79 mW in all,
  clock power 4.41 mW against release 3.0's 3.00, and 10.75 mW outside the macros,
  over both power goals (45.0 and 9.4 mW); e4 (435 copies) has more. The release
  keeps the power goals and builds with no split (run A; 9.37 mW outside the
  macros). Splitting only the loader's queue slot gates (run e10, 52 copies, with
  ICGx5 at the macros) reached 22.8 / 23.0 ps but read 9.71 mW outside the macros,
  and ICGx5 alone (run e7) 9.44 mW. The release's gates stand at the
  centre of their flops, the tree has the tighter limits and the extraction rules,
  and the routed skew is 33.1 ps at SS and 31.5 ps at FF before the ECO stage's
  clock balance (run A) and 24.0 / 28.0 ps after it (run B).

Result and what stays open
--------------------------

Release 3.1's routed clock (run B, the working build of commit e093e32): skew 24.0
ps at SS and 28.0 ps at FF (29.7 ps by the sign-off command; release 3.0: 37.9), over
the 20.2 ps target at both corners after the attempts above; mean insertion 356.2 ps
at SS, 319.4 ps less the macro gates' 36.8 ps (target 347.3); port skew 7.0 ps at SS
over 412 port registers by the project's clock report, 7.6 ps by the sign-off
command (target 10.7); hold cells 3,246 (target 3,276); macros' lead at FF at least
90.5 ps (75 needed, 88 aimed at).
``make clock-bounds-final`` fails on the two skew bounds, which stand in
``CLOCK_MISSES`` as listed misses, and the sign-off goal ``clock_skew_ns`` stands in
signoff/pending with this cause. What would close it: gated subtrees balanced
without moving buffers above the gates (a split that keeps the copies' spreading
buffers below them, or a tree builder that balances a wide gated subtree itself),
so that the 21 ps of run e4 comes without its clock power.

Attempts after the release: the skew goal against the power goal
-----------------------------------------------------------------

After release 3.1 the tree was read again, leaf by leaf, and 31 more full builds
(synthesis to the final layout, release 3.1's RTL and flow at commit 067a30d with
the change named) tried what that reading pointed to. None meets both the skew
goal (20.2 ps) and the power goal outside the macros (9.4 mW): the one that meets
the skew goal at sign-off spends 0.54 mW more outside the macros.

What the reading showed (release 3.1's working build):

- Sign-off's ``clock_skew_ns`` is the spread of the late (derated by 1.05) clock
  arrivals at the registers of ``clk``, at the corner where it is widest, on the
  sign-off command's own extraction. The project's clock report takes the mean of
  the early and late arrivals on the flow's extraction. On this build the sign-off
  figures were 26.5 / 27.5 / 29.7 ps (SS / TT / FF) against 24.0 / 28.0 ps (SS /
  FF) by the own report. The two extractions differ by up to 4.9 ps on single
  leaves at the end of long wires (clock nets: 8.5% less capacitance and 2% more
  resistance by sign-off's, median over 772 nets).
- The routed skew comes from long unbuffered wires inside wide gated subtrees. The
  loader queue slots' ``window`` flops stand about 130 um from the rest of their
  slot: one BUFx16f of the slot's subtree drove a 130 um wire to a BUFx4 beside four
  flops, and that leaf arrived 22 ps after its siblings at FF; one leaf of slot 2
  spanned 90 um. Routing such wires took 9 to 13 ps more than the tree stage's
  estimate at the leaf drivers' outputs, while the wires from the leaves to the
  flops matched the estimate within 0.6 ps (standard deviation).
- The clock balance of the ECO stage resizes one cell at a time and keeps a move
  only if it lowers the larger corner's skew; where several leaves share an
  extreme, no single move does, and it stops.

Attempts (skew by the project's clock report on the final layout, SS / FF, ps;
"routed" is before the ECO stage's balance; power outside the macros by the
sign-off power check where it was run, else an estimate, marked (est.), made in
the layout tool at TT with the sign-off run's pin activities of release 3.1 taken
over by name, which read 0.07 to 0.15 mW above the sign-off check on the four
builds that both read; hold cells by ``make hold-report-final``):

======= =============================================== ============= ============= ============ ============= ===========
run     change against release 3.1                      routed        final         mean ins. SS power outside hold cells
                                                        SS / FF       SS / FF       ps           macros, mW
======= =============================================== ============= ============= ============ ============= ===========
B       release 3.1 (the release build)                 33.1 / 31.5   24.0 / 28.0   356.2        9.372         3,246
w1      clock balance by a window: every register       --            25.7 / 28.5   --           --            --
        outside a 16 ps window costs its distance
        squared (on B's routed database)
Bf      balance with twelve buffer sizes, 150 moves     33.1 / 31.5   26.5 / 26.7   356.3        9.47 (est.)   3,261
d40     tree cells at most 40 um apart                  30.9 / 19.7   22.4 / 19.4   429.9        --            --
d50     at most 50 um apart                             30.4 / 18.9   19.7 / 14.3   372.7        9.868         3,539
d50w    d50, window balance                             30.4 / 18.9   20.7 / 16.7   372.2        --            --
d50r3   d50, three balance rounds                       30.4 / 18.9   20.6 / 16.0   372.8        --            --
d50m60  d50, leaves of at most 60 um                    23.4 / 18.9   14.6 / 13.4   393.7        9.915         3,970
m80     d50, leaves of at most 80 um                    34.3 / 24.2   20.4 / 22.6   370.2        10.03 (est.)  3,527
m60c40  d50m60, leaves of at most 40 flops              36.0 / 22.9   24.4 / 19.5   370.9        9.62 (est.)   3,476
sl50    d50m60, leaf slew aim 50 ps                     24.8 / 20.3   21.4 / 19.8   345.4        9.80 (est.)   3,674
d60     at most 60 um apart                             30.1 / 22.2   20.5 / 17.9   362.9        9.71 (est.)   --
d70     at most 70 um apart                             34.9 / 30.4   29.1 / 28.0   363.0        --            --
d90     at most 90 um apart                             31.3 / 25.3   20.6 / 20.5   373.1        --            --
g50     gated subtrees built first at 50 um, the rest   37.4 / 28.4   32.4 / 25.2   380.5        9.87 (est.)   --
        of the tree then around them
gp      g50, each gated subtree evened out below its    34.0 / 25.1   27.6 / 22.1   381.7        10.31 (est.)  3,718
        gate with 424 buffers (58 to 210 ps at SS
        before)
rb      B's tree, then the 64 gated subtrees wider      105.0 / 71.0  --            --           --            --
        than 60 um built again at 50 um
L67     clock nets on M6 to M7, estimated on M6         26.2 / 21.4   21.9 / 18.4   379.2        9.522         3,325
Lf      L67, balance with twelve buffer sizes           26.2 / 21.4   21.2 / 17.2   378.8        9.65 (est.)   3,317
X1      d50m60 with 40 flops a leaf, slew aim 50 ps,    --            27.3 / 20.5   381.7        9.38 (est.)   3,765
        twelve sizes
X2      L67 with d50m60 and slew aim 50 ps              --            21.9 / 19.2   371.8        9.87 (est.)   3,499
X3      L67 at 80 um, twelve sizes                      30.7 / 20.5   24.8 / 18.4   379.1        9.30 (est.)   3,407
Y2      L67 at 60 um, leaves of at most 60 um           25.5 / 18.5   21.7 / 18.1   373.5        9.79 (est.)   3,496
Z3      L67 at 100 um, leaves of at most 60 um          34.5 / 31.4   28.7 / 28.7   366.7        9.63 (est.)   3,240
W1      L67 at 50 um, leaves of at most 60 um, twelve   --            21.2 / 17.3   376.6        10.08 (est.)  3,570
        sizes; leakage stage's hold check off [#]_
W2      as W1 at 80 um [#]_                             --            20.5 / 17.6   369.5        9.83 (est.)   3,453
W3      80 um on M5, leaves of at most 60 um, twelve    --            21.6 / 16.0   367.5        9.67 (est.)   3,407
        sizes; leakage stage's hold check off [#]_
======= =============================================== ============= ============= ============ ============= ===========

Six more builds (d50m60 on M6; d50m60 with 30 flops a leaf; L67 at 50 and at 80
um with leaves of at most 60 um; 80 um on M5 with leaves of at most 60 um; d50 with
leaves of at most 40 um) ended in the leakage stage, which left hold at FF 9.7 to
19.4 ps on the ``mr_data`` outputs, under the 20 ps margin; rb missed setup by 7.0
ps at its final stage. The leakage stage's low reading is not its swaps: on the d50
build with leaves of 40 um it read 8.1 ps at FF before any swap, where the ECO
stage had read 24.0 ps. A session with SS and FF loaded, as the stage's, timed
that output at FF with slow delays (19.0 ps early for a BUFx12 of the clock's root
that a session with FF alone times at 13.5 ps) and read 8.1 ps; with FF alone it
read 21.0 ps on the ECO stage's database and 22.3 ps after the swaps. Two builds that set a slew limit at the registers of 60 and
70 ps gave d50m60's layout exactly (the tree's own slew aim, 36.5 ps, lies under
both), and one with an aim of 60 ps gave sl50's.
Adding a delay stage to the macro branch when the macros lead by more than a stage
over the aim changed nothing: at the tree stage the lead stayed under that.

Sign-off's clock and power checks (``signoff run --only`` with those checks, each
in an output folder of its own) on release 3.1 and three of the builds:

============= =================== ============= ============ =========== ============
build         clock_skew_ns SS /   port skew,    latency, ps  power_mw    outside the
              TT / FF, ps          ps                                     macros, mW
============= =================== ============= ============ =========== ============
B (release)   26.5 / 27.5 / 29.7   18.2 [#]_     355.7        44.41       9.372
d50           22.5 / 18.6 / 17.1   14.6          372.9        44.905      9.868
d50m60        19.4 / 17.0 / 16.4   12.4          394.4        44.951      9.915
L67           23.5 / 21.4 / 20.3   14.3          379.1        44.558      9.522
============= =================== ============= ============ =========== ============

.. [#] W1 to W3 are three of the six builds that stopped in the leakage stage (see
   below), built again with its hold check taken out, for their figures only; they
   are not candidates for a release as built.

.. [#] As W1.

.. [#] As W1.

.. [#] Sign-off's ``port_skew_ns`` figure as its report gives it. The 7.6 ps of port
   skew in the release record is another reading of the port registers (functional
   mode, SS) and is not compared here.

Where the power goes. d50m60 meets the skew goal at every corner, but the tree
builder applies the 50 um bound to the whole tree: the ungated part, which switches
in every cycle, took repeaters on its upper levels and 191 leaves of about 13
flops in place of 118 of about 30, 2.63 mW against release 3.1's 2.13 (estimate),
and the gated subtrees 0.77 against 0.68 mW. The builder's options hold one bound
for all nets; building the gated subtrees apart (g50, gp) lost the balance between
them and the rest, since their depth then ran from 58 to 210 ps at SS. The deeper
tree also raised the macros' lead at FF to 107 ps and the hold cells to 3,970
(paths out of the macros 447 cells against 219, port inputs 1,111 against 850),
and the mean insertion to 393.7 ps, over the 347.3 ps target plus the macro gates'
36.8 ps. X3 (clock nets on M6 to M7, 80 um) reads 0.17 mW under release 3.1 by the
estimate, at 24.8 ps of skew.

So the skew goal and the power goal outside the macros are not met together by any
tree that these builds reach: the skew goal costs about half a milliwatt of clock
power in the ungated tree. Release 3.1 stays as built, with the skew goal open.
``cts(buffer_distance)`` and ``cts(leaf_diameter)`` (flow/settings.tcl; 0, the
settings, leaves both to the builder and builds release 3.1 unchanged, final DEF
and netlist checksums equal) rebuild d50m60 at 50 and 60. What would let both
goals stand: fewer registers on the ungated tree (release 3.1 clocks 2,518 of its
registers in every cycle), or a power goal outside the macros of 10.0 mW.

Release 3.2's tree
------------------

Release 3.2 is a new base whose RTL differs from 3.1's in the stack's push data
(40,800 synthesized cells against 40,682) and the revision; the tree settings are 3.1's. The tree
builder's own report at the tree stage of each (3.1 rebuilt from 7bf273b on the
same machine, 3.2 on the working build of 188bf3c):

=================================== ================== ==================
figure                              release 3.1        release 3.2
=================================== ================== ==================
clock buffers of the register tree  762                1,279
leaves                              622                897
levels, path depth                  7, 6 to 7          8, 7 to 8
tree wire                           37,921 um          44,058 um
buffers by size (x4 / x8 / x12 /    88 / 98 / 236 /    298 / 563 / 126 /
x16f / x24)                         270 / 75           203 / 95
register-tree delay stages          5                  3
=================================== ================== ==================

With the same settings, on a placement of the new netlist, the builder made many more,
smaller leaves (fanouts mostly of 8 to 17, against 17 to 30): the clock tree's
power rose from 2.95 to 3.24 mW and the power outside the macros from 9.372 to
9.669 mW, over the 9.4 mW goal, while the clock skew fell from 29.7 to 18.9 ps at
sign-off (own report 17.2 at SS, 15.3 at FF), under the 20.2 ps goal. This is the
same trade as the attempts above, reached without a setting changed, so the goal
outside the macros stands open for release 3.2 in signoff/pending and the skew goal
is met. No setting was tried on this base to move it back.

The first build of the new base also put the register tree's first delay stage at
the core's middle, 74.9 um of wire from the clock port, which the timing views
carry and a flat timing with the block's parasitics under its instance leaves out:
the boundary check read view against flat 11.5 ps apart at SS, over its 8 ps. The
delay stages now stand at the port (4.3 um of port wire), and the two agree within
3.5 ps at SS and FF; the macros' lead at FF rose from 96.4 to 100.0 ps, and setup
at SS at sign-off from +54.7 to +91.0 ps.
