rxe integration notes
=====================

rxe is handed to chip integration as one hard block. This note says what comes
with it, how each file was made, and what the level above must provide. Ports and
registers are in the interface specification, and the block's plan is in the
specification. The figures below come from the release build that the README
names.

Hand-off set
------------

``make handoff``, which ``make signoff`` also runs, gathers the set into
``build/handoff`` from one build. Nothing in it is committed.

===================== ================================================================
file                  contents and how it was made
===================== ================================================================
``rxe.gds``           the final layout with the standard cells' layout merged in by
                      KLayout; the ten SRAM macros stay as references. It is written
                      without time stamps (zero dates), so that the same layout gives
                      the same file and checksum from build to build
``rxe.lef``           abstract from the final database: pins, obstructions up to M7,
                      supply pins on M9
``rxe.v``             netlist of the final database, without supply pins
``rxe_power.v``       the same with VDD and VSS on every cell
``rxe_ss.spef``,      parasitics extracted from the final database with the kit's
``rxe_tt.spef``,      single set of rules, so the three files are equal
``rxe_ff.spef``
``rxe_ss.lib``,       timing views, each written in a session with only its own corner
``rxe_tt.lib``,       loaded, from the functional constraints without a driving cell
``rxe_ff.lib``
``rxe_func.sdc``,     constraints of each mode written out in full from the final
``rxe_shift.sdc``     database: no sourced file, no driving cell, port budgets against
                      the clock pin of the register nearest the mean clock arrival at SS
``scan_chains.txt``   each chain's flops in shift order, from ``scan_in[i]`` to
                      ``scan_out[i]``, as stitched along the clock trees; the
                      final layout is checked to follow it flop by flop
``memory_map.csv``    each logical memory's macros with instance, macro, placed
                      location, orientation and word or byte range, written from the
                      final layout and checked against the README's table
``MANIFEST``          the commit, the verdict of the build's sign-off run and a
                      SHA-256 of every file above
===================== ================================================================

The timing views are written without ``set_driving_cell``, since the level above
supplies the real drivers. They carry no margin of their own.

Placement and pins
------------------

The die is 371.52 x 96.66 um. Its long north edge faces the packet buffer and
carries ``clk``, ``rst_n``, the ``pl_`` and the ``jd_`` ports over the centre. The
south edge faces the rule-action block and carries the ``mr_`` ports over the
centre. The west edge carries the register port, ``test_mode`` and the scan ports.
The block uses M1 to M7 for signals and M8 and M9 for its grid. The level above may
route over it on M8 and M9 only where its own straps allow.

Power
-----

VDD and VSS enter on M9 straps across the whole block, 17 pin shapes each. The
static drop of the sustained workload is 0.60% at TT (release 3.2) with ideal
supplies on those pins, against a limit of 3% per rail. The limit covers the block
alone: a level above that adds its own drop must share the 3% out between the
levels, since the drops add. The workload draws 44.71 mW at TT with ``clk`` at 900
MHz in release 3.2. The SRAMs take 35.04 mW of it in two parts: 21.42 mW of stated
power, the specification's 1.69 mW for each 256x64 and 2.82 mW for each 256x128
(1.5 and 2.5 mW at 800 MHz, scaled with the clock), added to every macro whatever
its activity, and 13.62 mW from the macros' own model, which charges 1.345 pJ on
every clock edge that reaches a macro and 0.129 mW of leakage. The logic takes
9.67 mW. Each SRAM's clock passes a gate opened by its access, and a compare opens
only the payload bank or banks that hold its bytes, so a level above that models
production memories should expect the model's part to shrink further, and the
stated part to follow its own activity figures.

Clocks
------

``clk`` runs at 900 MHz in this grade (800 MHz in release 1.2) and ``reg_clk`` at
100 MHz, asynchronous to each other.
Every port budget counts from the mean clock arrival at the block's registers, so
the level above balances its clock to that arrival at each corner. The sign-off
run measures it with the budgets' BUFx4_ASAP7_75t_R driving the clock port. The
boundary check measures it with no driver, as the timing views see the port, but
with the block's parasitics read under the instance, which leave out the clock
port's own wire; the views hold that wire. The register tree's delay stages stand
at the ``clk`` port, so that wire is 4.3 um long.

==================================== ========= ========= =========
figure                               SS        TT        FF
==================================== ========= ========= =========
``clk`` mean arrival, port driven    351.4 ps  266.8 ps  219.0 ps
by BUFx4_ASAP7_75t_R
``clk`` mean arrival, no driver      337.5 ps  --        211.8 ps
``reg_clk`` mean arrival, port       65.1 ps   48.5 ps   39.6 ps
driven by BUFx4_ASAP7_75t_R
``reg_clk`` mean arrival, no driver  52.9 ps   --        33.8 ps
``clk`` port registers, widest       7.4 ps    6.3 ps    5.5 ps
spread from that mean
``reg_clk`` port registers, widest   1.3 ps    1.1 ps    1.1 ps
spread from that mean
==================================== ========= ========= =========

The SRAM clock pins lead the register tree inside the block, by at least 100.0 ps
at FF (176.2 ps at SS), for the macros' input hold, and each passes its own clock
gate. The macros' branch is built for speed and the register tree waits behind
three delay buffers, so the level above balances its clock to a mean arrival of
351.4 ps at SS, 266.8 ps at TT and 219.0 ps at FF with the budgets' driver. The
level above sees only the block's clock ports.

Port margins
------------

Worst slack at the block's ports in the functional mode, inside the budgets of the
specification's timing budget, with the budgets' drivers and 10 fF loads (setup at
SS, hold at FF, both with the clocks' uncertainty already taken). The register
port's reset pin, bounded at one core period (1.111 ns) into its synchronizer, is
left out.

=============== ============== ============== =============== ===============
interface       input setup    input hold     output setup    output hold
=============== ============== ============== =============== ===============
``pl_``         +207.9 ps      +36.3 ps       +231.0 ps       +91.6 ps
``jd_``         +128.2 ps      +38.0 ps       +265.7 ps       +65.4 ps
``mr_``         +88.7 ps       +39.0 ps       +152.0 ps       +44.9 ps
``reg_``        +2,405.1 ps    +29.3 ps       +3,872.3 ps     +53.2 ps
=============== ============== ============== =============== ===============

The budgets count from the register that the constraints take at the mean
arrival, so the skew of the core clock at the port registers (the table above)
comes off the inputs' and outputs' margins.

Hold inside the block keeps 20 ps beyond the clock uncertainty at SS and FF, for
the few picoseconds that flat timing at the level above reads worse than the block
alone. Output hold was also repaired against a single gate input of 0.5 fF, so a
capture flop right at an output pin still meets hold: the boundary check reads at
least +32.6 ps at FF there (``reg_rdata``). The register port's input setup is lower
than in release 2.0 (+3,381.2 ps) because hold repair delays the read-data decode
for every value that the revision can take in metal.

Release 2.1 carries 741 spare cells (instances ``spare_*``, in clusters with their
own tie cells) and the revision register (0x0010). The spares are in the netlists
and the GDS with their inputs tied and their outputs open, and the 57 spare flops
are on the scan chains. A later metal-only revision changes wiring only, keeps
every cell and the block's abstract, and comes with its own hand-off set and
revision number.

Release 3.0 is a new base: every layer is new, with the counter freeze in the
logic, revision 0x03, the same ports, outline, pin order and register map, and 715
spare cells in 55 clusters (55 spare flops on the chains), two of them beside the
register core. Its clock gates (117, of which 10 in front of the SRAMs) open on a
write or an access, and ``scan_en`` opens all of them. The payload and descriptor
ports' valid and ready now also enable the accept registers' gates, within the
same port budgets.

Release 3.2 is a new base with the same ports, outline, pin order and register
map, revision 0x05, and 689 spare cells in 53 clusters (53 spare flops on the
chains). A match report's captures are those of the path that matched: a choice
point holds the captures that go with its offset (the specification, Next state),
so a capture set in an undone STAR iteration or a failed alternative no longer
shows in the report, as it could up to release 3.1. Software tells the releases
apart by the revision register. Test patterns are made for release 3.2's netlist.

Release 2.2 was a revision of release 2.1: the counter freeze (bit 1 of 0x000C) and revision
0x02, with 21 spare cells connected and wiring changed on M2 to M7 only. The
block's outline, pins and port timing are those of release 2.1 within 1 ps (the
table above is release 2.2's); its LEF abstract holds the lines of 2.1's, with the
supply pins listed first. Software written for release 2.1 must write bit 1
of 0x000C as 0, or it freezes the counters on 2.2 (the interface specification,
section Counter control); writing 0x2 and reading 0x000C back tells the releases
apart. Test patterns are made again for release 2.2, since capture takes the new
logic; the chains are unchanged.

Timing through the views
------------------------

``make boundary-final`` times a small top with launch and capture flops of the
level above on every clocked port bit, balanced to the mean arrival above and with
the port budgets between them, once through the timing view and once flat. At SS
and FF the two agree within 8 ps on every boundary group (runs/boundary-check.rst
gives the table and the causes of the difference). The top must derate the view's
instance by the same 5% as its own cells: the view's delay arcs carry no derate,
while its setup and hold checks do, and without it the outputs read about 20 ps
better in setup and hold at SS.

Resets
------

Each reset pin is synchronized in its own domain, on assertion and on release,
and may be low for any number of rising edges of its clock, one or more. A pulse
shorter than four edges has the effect of one of four, and a pulse that spans no
edge has none. At a core reset ``pl_ready``, ``jd_ready`` and ``mr_valid`` go low by the third
rising edge of ``clk`` after ``rst_n`` falls, and all work in flight is dropped
without reports; the register port keeps answering ID, status and revision. At a register
port reset ``reg_ack`` goes low by the third rising edge of ``reg_clk`` after
``reg_rst_n`` falls, and the core keeps running. The host drops ``reg_req`` no later
than it lowers ``reg_rst_n``, and may raise a new request from the next edge on. After either reset an access may start at the first edge at
which the pin is high, and is acknowledged within 12 ``reg_clk`` edges at both
grades (the interface specification, section Access after a reset, gives the bound
for any period), a bound that the bench asserts at the period it runs at. After a
register port reset of one edge ``reg_ack`` can still be 1 at that edge, from the
abandoned access. It falls there, and the next ``reg_ack`` answers the new request.

Scan
----

The tester sets ``test_mode`` to 1 with both clocks stopped and keeps it there for
the whole test. Both reset synchronizers are then bypassed, so ``rst_n`` and
``reg_rst_n`` act at once and must be held high while the chains shift. With
``scan_en`` at 1 the tester pulses ``clk`` and ``reg_clk`` together at 10 ns, 1,685
times to load the longest chain; chains 0 to 6 on ``clk`` hold 1,684 or 1,685
flops and chain 7 on ``reg_clk`` holds 86 (release 2.1). The chains include the
spare flops, whose data inputs are tied low. ``scan_en`` at 0 and one pulse of the
clocks capture. The SRAMs' chip enables are held off while ``scan_en`` is 1.
``scan_en`` is timed from its port with the 4 ns budget of the shift mode into both
clocks' flops. Every scan flop has only an inverting output, so a bit inverts at
each stage: it leaves a chain of N flops inverted when N is odd.
``scan_chains.txt`` gives each chain's length and its flops in shift order. The
chains are stitched after the clock trees are built, along them: chains 0 to 6 are
seven equal pieces of one walk of the ``clk`` tree and chain 7 the walk of the
``reg_clk`` tree, so consecutive flops mostly share a clock buffer or gate, and the
order follows neither the flops' names nor their placement. A test program must
take the order from the file of the same build; the order of release 1.0 does not
apply. Each chain's ``scan_out`` buffer stands at its port on the west edge.

What the level above provides
-----------------------------

* ``clk`` at 900 MHz and ``reg_clk`` at 100 MHz, balanced to the block's mean
  register arrival above, and 10 ns clocks for the shift mode.
* Drivers and loads at the ports within the budgets; the views and constraints
  assume no driving cell, and the block was timed with BUFx4_ASAP7_75t_R drivers
  and 10 fF loads for setup, and 0.5 fF loads for the outputs' hold.
* A 5% derate on the instance of the timing view, as on its own cells.
* VDD and VSS on the M9 pins, with its own share of the IR-drop limit.
* Resets held low across at least one rising edge of their clock, ``reg_req`` dropped
  with ``reg_rst_n``, and the scan protocol above.

Estimates
---------

The SRAMs have a typical view only. Every path that starts or ends at a macro,
and so the setup and hold figures of the pipes' SRAM reads and writes, rests on
that view with twice the cells' derate. The SRAMs' share of the power is their
stated figure plus their model's clock energy on the edges that reach them, not a
simulation of a production memory.
