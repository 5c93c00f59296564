Boundary timing check
=====================

The check times rxe inside a small top of two levels, once with the block as its
Liberty view and once flat, with the final netlist and its parasitics read under
the instance, and compares the worst setup and hold slack of every boundary group.
Each corner runs in sessions of its own, with only that corner's libraries loaded.
It exits with 1 when the two methods differ by more than the tolerance on any
group. The runs below, up to the last section, used the layout of commit 8c9396b.
``make boundary-final`` runs the check at SS and FF, and ``make signoff`` runs it
with the other own checks.

Top
---

The top holds ``u_rxe`` and one DFFHQNx1_ASAP7_75t_L for each clocked port bit: a
launch flop on each of the 390 input bits and a capture flop on each of the 108
output bits, clocked by ``clk`` or ``reg_clk`` as the port is. The clocks come from
top ports with the block's periods, uncertainties and derates, written out in the
script, and no driving cell. ``scan_en`` and ``test_mode`` are held at 0 as in the
functional mode. ``rst_n`` and ``reg_rst_n`` are top ports without an input delay,
so they start no path: both pass synchronizers inside the block, and their bound in
the block's constraints is a maximum delay, not a port budget.

The flops of the top are balanced to the block's mean register arrival. The flat
session measures that mean over the rising-edge registers of ``u_rxe`` (11,743 on
``clk`` and 92 on ``reg_clk``, macros and clock gates left out), and the view session
takes the same figure. The budgets of the specification (section Timing budget) sit
between the flops and the block. A launch arc takes the input budget as its late
delay and 0 as its early one, and a capture flop's setup check takes the output
budget, with a hold check of 0. These flops take no derate, so each budget is exact.

============== ======= =========== ===========
group          clock   budget      port bits
============== ======= =========== ===========
``pl_`` in     clk     500 ps      266
``pl_`` out    clk     500 ps      1
``jd_`` in     clk     550 ps      65
``jd_`` out    clk     550 ps      1
``mr_`` in     clk     600 ps      1
``mr_`` out    clk     600 ps      65
``reg_`` in    reg_clk 4000 ps     50
``reg_`` out   reg_clk 4000 ps     33
``scan_`` in   clk     500 ps      7
``scan_`` in   reg_clk 4000 ps     1
``scan_`` out  clk     500 ps      7
``scan_`` out  reg_clk 4000 ps     1
============== ======= =========== ===========

Commands
--------

``ROUTER`` stands for the make variable of that name, with four threads. Each run
took about ten seconds and 0.6 GB. The generated top, the two sessions' logs and
their results go beside the report.

::

    PLATFORM_DIR=build/platform/asap7 CORNER=ss VIEW=build/rxe/views/rxe_ss.lib \
        NETLIST=build/rxe/final/rxe.v SPEF=build/rxe/final/rxe_ss.spef \
        REPORT=build/boundary/ss.rpt $ROUTER scripts/boundary_check.tcl
    PLATFORM_DIR=build/platform/asap7 CORNER=ff VIEW=build/rxe/views/rxe_ff.lib \
        NETLIST=build/rxe/final/rxe.v SPEF=build/rxe/final/rxe_ff.spef \
        REPORT=build/boundary/ff.rpt $ROUTER scripts/boundary_check.tcl

Results
-------

Both corners passed with the tolerance of 8 ps. The difference is the view's slack
less the flat slack. The tops were balanced to 302.2 ps on ``clk`` and 53.5 ps on
``reg_clk`` at SS, and to 187.4 ps and 33.9 ps at FF.

====== ====== ==== ======== ====== ========= ========= ==========
corner group  dir  clock    check  view (ps) flat (ps) diff (ps)
====== ====== ==== ======== ====== ========= ========= ==========
ss     pl\_   in   clk      setup  415.4     413.5     +1.9
ss     pl\_   in   clk      hold   85.6      87.4      -1.8
ss     pl\_   out  clk      setup  577.4     583.7     -6.3
ss     pl\_   out  clk      hold   68.3      64.0      +4.3
ss     jd\_   in   clk      setup  386.7     383.7     +3.0
ss     jd\_   in   clk      hold   82.5      86.8      -4.3
ss     jd\_   out  clk      setup  536.1     541.4     -5.3
ss     jd\_   out  clk      hold   58.9      55.4      +3.5
ss     mr\_   in   clk      setup  194.8     191.9     +2.9
ss     mr\_   in   clk      hold   110.4     114.0     -3.6
ss     mr\_   out  clk      setup  489.4     493.5     -4.1
ss     mr\_   out  clk      hold   36.0      33.9      +2.0
ss     reg\_  in   reg_clk  setup  3982.7    3982.3    +0.4
ss     reg\_  in   reg_clk  hold   317.6     318.2     -0.6
ss     reg\_  out  reg_clk  setup  4785.5    4786.6    -1.1
ss     reg\_  out  reg_clk  hold   239.5     238.9     +0.7
ss     scan\_ in   clk      setup  509.3     506.4     +2.9
ss     scan\_ in   clk      hold   75.9      79.5      -3.6
ss     scan\_ in   reg_clk  setup  4761.4    4761.0    +0.5
ss     scan\_ in   reg_clk  hold   345.1     345.8     -0.7
ss     scan\_ out  clk      setup  504.7     509.3     -4.6
ss     scan\_ out  clk      hold   82.9      79.9      +3.1
ss     scan\_ out  reg_clk  setup  4850.8    4851.8    -1.0
ss     scan\_ out  reg_clk  hold   293.3     292.9     +0.3
ff     pl\_   in   clk      setup  555.9     553.5     +2.4
ff     pl\_   in   clk      hold   36.4      37.8      -1.4
ff     pl\_   out  clk      setup  644.0     649.9     -5.9
ff     pl\_   out  clk      hold   29.2      24.7      +4.6
ff     jd\_   in   clk      setup  521.6     518.6     +2.9
ff     jd\_   in   clk      hold   36.8      40.4      -3.5
ff     jd\_   out  clk      setup  599.5     604.7     -5.2
ff     jd\_   out  clk      hold   24.8      21.0      +3.8
ff     mr\_   in   clk      setup  391.1     388.2     +2.9
ff     mr\_   in   clk      hold   47.4      51.0      -3.5
ff     mr\_   out  clk      setup  548.1     552.3     -4.2
ff     mr\_   out  clk      hold   15.0      12.5      +2.5
ff     reg\_  in   reg_clk  setup  4825.6    4825.1    +0.4
ff     reg\_  in   reg_clk  hold   39.7      40.4      -0.7
ff     reg\_  out  reg_clk  setup  5237.0    5238.1    -1.1
ff     reg\_  out  reg_clk  hold   -8.2      -9.0      +0.8
ff     scan\_ in   clk      setup  608.4     605.6     +2.9
ff     scan\_ in   clk      hold   36.4      40.0      -3.5
ff     scan\_ in   reg_clk  setup  5225.8    5225.3    +0.5
ff     scan\_ in   reg_clk  hold   49.1      49.8      -0.7
ff     scan\_ out  clk      setup  595.2     599.6     -4.4
ff     scan\_ out  clk      hold   40.2      37.1      +3.1
ff     scan\_ out  reg_clk  setup  5275.5    5276.6    -1.1
ff     scan\_ out  reg_clk  hold   21.7      21.1      +0.6
====== ====== ==== ======== ====== ========= ========= ==========

The typical corner, run the same way with the TT view and parasitics, also passed,
with a largest difference of -5.8 ps on ``pl_`` out setup.

Tolerance
---------

On ``clk`` the view reads setup at the inputs about 3 ps better and hold about 3.5
ps worse than flat, and the reverse at the outputs. That is the pattern of a
register clock that arrives later in the view, and it does, by 3.3 ps on the mean.
The block's parasitics start each port net at the port's node. Read under the
instance, that node is not the top's driver, so the timer joins the top's driver to
the block's loads without the port wire between them, and warns so for each port
net. On the clock port of ``clk`` that wire is about 680 ohm and 5.6 fF up to the
first buffer of the register tree. In the block alone it adds about 1.8 ps of wire
delay and a 5.9 ps slew, which makes that buffer 1.4 to 1.7 ps slower. Flat has
neither. The view was written from the block alone, so it keeps them. The wire does
not change with the corner, and the mean shifted by 3.3 ps at both SS and FF.

============================================ =============== ===============================
cause                                        size            seen in
============================================ =============== ===============================
clock port wire of ``clk``, lost flat        3.0 early,      every ``clk`` group
                                             3.7 late
clock port wire of ``reg_clk``, lost flat    0.3 to 0.8      every ``reg_clk`` group
output port wire, lost flat                  up to 2.3       outputs (``pl_ready``)
interpolation in the view's tables           up to 0.7       output arcs, 5 loads by 5 slews
                                             about 0.1       checks, 8 by 8 slews
derates                                      0               every group
the view's fixed load and slew               0               every group
============================================ =============== ===============================

Derates add nothing: the top derates the view's instance by the same 5% as the
block's cells and wires, and no SRAM lies on a boundary path. The view fixes no
load or slew of its own. It was written without a driving cell, its arcs are
tables over the top's slew and load, and each output's table starts at the pin's
own capacitance, so the top's load falls inside it. The causes add up to 6.7 ps on
a ``clk`` output, and 8 ps leaves 1.3 ps for the wire of an input port and for
rounding. ``TOLERANCE`` overrides it.

The largest difference is -6.3 ps on ``pl_`` out setup at SS. The view puts
``pl_ready`` 6.3 ps later than flat. Of that, 3.7 ps is late clock from the port
wire, 2.3 ps is the output wire from the driving inverter to the port, which flat
also loses, and 0.7 ps is interpolation between the table's first two loads. The
inverter itself reads 0.3 ps slower flat, where the flop's pin load sits at the
inverter rather than at the end of the wire.

Where the view stands nearer the truth
--------------------------------------

The view holds both port wires, and flat drops them, so the view is the closer of
the two at the boundary. A flat top that reads the block's parasitics under the
instance sees the block's registers 3.3 ps early on ``clk``, and reads hold inside
the block from a top flop that much better.

Findings at the level above
---------------------------

The following do not come from the view and both methods agree on them.

* ``reg_rdata`` misses hold at FF, by 9.0 ps flat and 8.2 ps in the view, into a
  capture flop at the pin. The block's outputs were repaired for hold against the
  10 fF load of its constraints, and the last hold buffer of ``reg_rdata[24]`` is
  30 ps faster into a flop's 0.55 fF. The block alone at FF reads +24.9 ps with
  10 fF and -8.1 ps with 0.55 fF. The level above must load these outputs with the
  10 fF that the constraints assume, or add hold delay of its own.
* The clock report of the final stage gives a mean arrival of 333.6 ps on ``clk`` at
  SS and 202.3 ps at FF, and 66.3 ps and 40.0 ps on ``reg_clk``. These figures
  include the BUFx4_ASAP7_75t_R that the layout's constraints put on every input,
  the clock ports included. Without it the block alone gives 305.5 ps and 190.7 ps
  on ``clk`` and 54.2 ps and 34.6 ps on ``reg_clk``. A top balanced to the report's
  figures with a sharp clock at the pin reads output hold at FF 15 ps worse.
  ``mr_data`` then misses by 2.4 ps flat, and ``reg_rdata`` by 15.1 ps.
* The view's delay arcs hold times without the block's derates, and its checks hold
  them with the derates. The top must derate the view's instance like its own
  cells. Without that, outputs read about 20 ps better in both setup and hold at
  SS.

A bad input
-----------

The FF view given where the SS view is expected::

    PLATFORM_DIR=build/platform/asap7 CORNER=ss VIEW=build/rxe/views/rxe_ff.lib \
        NETLIST=build/rxe/final/rxe.v SPEF=build/rxe/final/rxe_ss.spef \
        REPORT=build/boundary/ss_ff_view.rpt $ROUTER scripts/boundary_check.tcl

It exited with 1 and printed::

    Boundary timing of u_rxe at ss, Liberty view against flat, tolerance 8.0 ps
    view build/rxe/views/rxe_ff.lib, netlist build/rxe/final/rxe.v, parasitics build/rxe/final/rxe_ss.spef
    clk of the level above at 302.2 ps, the mean arrival of 11743 registers in u_rxe
    reg_clk of the level above at 53.5 ps, the mean arrival of 92 registers in u_rxe

    corner group  dir  clock    bits check    view ps   flat ps  diff ps  verdict
    ss     pl_    in   clk       266 setup      438.1     413.5    +24.5  FAIL
    ss     pl_    in   clk       266 hold       154.7      87.4    +67.2  FAIL
    ss     pl_    out  clk         1 setup      759.0     583.7   +175.3  FAIL
    ss     pl_    out  clk         1 hold       -85.8      64.0   -149.7  FAIL
    ss     jd_    in   clk        65 setup      404.5     383.7    +20.8  FAIL
    ss     jd_    in   clk        65 hold       154.1      86.8    +67.4  FAIL
    ss     jd_    out  clk         1 setup      714.6     541.4   +173.2  FAIL
    ss     jd_    out  clk         1 hold       -90.3      55.4   -145.6  FAIL
    ss     mr_    in   clk         1 setup      272.4     191.9    +80.5  FAIL
    ss     mr_    in   clk         1 hold       164.7     114.0    +50.7  FAIL
    ss     mr_    out  clk        65 setup      663.3     493.5   +169.8  FAIL
    ss     mr_    out  clk        65 hold      -100.1      33.9   -134.1  FAIL
    ss     reg_   in   reg_clk    50 setup     4801.9    3982.3   +819.6  FAIL
    ss     reg_   in   reg_clk    50 hold        62.0     318.2   -256.2  FAIL
    ss     reg_   out  reg_clk    33 setup     5257.1    4786.6   +470.5  FAIL
    ss     reg_   out  reg_clk    33 hold       -28.3     238.9   -267.2  FAIL
    ss     scan_  in   clk         7 setup      489.4     506.4    -17.0  FAIL
    ss     scan_  in   clk         7 hold       154.7      79.5    +75.2  FAIL
    ss     scan_  in   reg_clk     1 setup     5203.1    4761.0   +442.1  FAIL
    ss     scan_  in   reg_clk     1 hold        70.4     345.8   -275.5  FAIL
    ss     scan_  out  clk         7 setup      710.1     509.3   +200.9  FAIL
    ss     scan_  out  clk         7 hold       -74.8      79.9   -154.6  FAIL
    ss     scan_  out  reg_clk     1 setup     5295.7    4851.8   +443.9  FAIL
    ss     scan_  out  reg_clk     1 hold         1.5     292.9   -291.4  FAIL

    Largest difference +819.6 ps, reg_ in reg_clk setup
    Negative slack at ss, not judged here: pl_ out clk hold, jd_ out clk hold, mr_ out clk hold, reg_ out reg_clk hold, scan_ out clk hold
    FAIL: 24 group checks differ by more than 8.0 ps between view and flat at ss

A missing view file stops the view session, and the check then exits with 1 and
names that session's log.

Not covered
-----------

The shift mode is not timed, nor the reset pins. The top's wires carry no
parasitics, as if each flop sat at its pin. Slack below zero is reported but does
not decide the check, which judges only the agreement of the two methods.

After the fix
-------------

The layout's constraints now give every output a least load of 0.5 fF for hold
(``set_load -min``), one gate input of the level above, and keep the 10 fF for
setup. Hold repair and the ECO then padded the outputs for the light load. On the
next layout, built from the commit that adds this check to ``make signoff``, both
corners passed again, and the output hold at FF into a flop at the pin reads:

====== ====== ==== ======== ====== ========= ========= ==========
corner group  dir  clock    check  view (ps) flat (ps) diff (ps)
====== ====== ==== ======== ====== ========= ========= ==========
ff     mr\_   out  clk      hold   33.4      30.2      +3.2
ff     reg\_  out  reg_clk  hold   29.6      28.6      +1.0
====== ====== ==== ======== ====== ========= ========= ==========

The tops of that run were balanced to 301.9 ps on ``clk`` and 53.8 ps on
``reg_clk`` at SS, and to 187.2 ps and 34.0 ps at FF.

Release 1.1: the stitched chains
--------------------------------

With the chains stitched along the clock tree, each chain ends on a flop far from
the west edge. A first build of that flow stood each ``scan_out`` buffer at its
chain's new last flop, which left a long net from the buffer to the port, and the
check failed at SS on the shift outputs::

    ss     scan_  out  clk         7 setup      301.9     349.4    -47.5  FAIL
    ss     scan_  out  clk         7 hold       119.7      98.5    +21.2  FAIL

The view's output arc varies with the load of the level above, and a long port net
behind a small buffer is where its tables and flat timing part. The buffers now
stand at their ports, the long net lies before them, inside the arc's fixed part,
and the working build of commit f0c1fc2 passed at both corners: largest difference
5.9 ps at SS (``jd_`` outputs, setup) and 5.8 ps at FF (``pl_`` outputs, setup);
``scan_`` outputs at SS -4.4 ps in setup and +3.0 ps in hold. Its tops were balanced
to 319.6 ps on ``clk`` and 54.9 ps on ``reg_clk`` at SS, and to 197.4 ps and 33.8 ps
at FF. Output hold at FF into a flop at the pin reads +22.0 ps flat on ``reg_rdata``.
