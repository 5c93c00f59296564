rxe integration notes
=====================

rxe is handed to chip integration as one hard block. This note says what comes
with it and what the level above must provide. Ports and registers are in the
interface specification, and the block's plan is in the specification.

Hand-off views
--------------

``make signoff`` builds every view from a clean checkout. Nothing below is
committed; each file lies in the build folder.

==================== =================================== =====================================
view                 file                                note
==================== =================================== =====================================
GDS                  ``build/rxe/final/rxe.gds``         standard cells merged; the ten SRAM
                                                         macros stay as references
abstract             ``build/rxe/views/rxe.lef``         pins, obstructions up to M7, supply
                                                         pins on M9
timing, slow         ``build/rxe/views/rxe_ss.lib``      SS, 0.63 V, 100 C
timing, typical      ``build/rxe/views/rxe_tt.lib``      TT
timing, fast         ``build/rxe/views/rxe_ff.lib``      FF
netlist              ``build/rxe/final/rxe.v``           with ``rxe_power.v`` for supplies
parasitics           ``build/rxe/final/rxe_ss.spef``,    one file a corner, all from the kit's
                     ``rxe_tt.spef``, ``rxe_ff.spef``    single set of extraction rules
constraints          ``constraints/rxe_func.sdc``,       by mode; the views use the functional
                     ``constraints/rxe_shift.sdc``       file without the input driving cell
==================== =================================== =====================================

Each timing view is written in a session with only its own corner loaded, so the
fast view holds fast delays. The views are built from constraints without
``set_driving_cell``, which the level above supplies.

Placement and pins
------------------

The block is about 4:1. Its long north edge faces the packet buffer and carries
``clk``, ``rst_n``, the ``pl_`` and the ``jd_`` ports over the centre. The south
edge faces the rule-action block and carries the ``mr_`` ports over the centre.
The west edge carries the register port, ``test_mode`` and the scan ports. The
block uses M1 to M7 for signals and M8 and M9 for its grid. The level above may
route over it on M8 and M9 only where its own straps allow.

Power
-----

VDD and VSS enter on M9 straps across the whole block. The static drop limit of
3% per rail covers this block alone; a level above that adds its own drop must
share the limit out between the levels, since the drops add. The SRAMs are
counted at 1.5 mW for each 256x64 and 2.5 mW for each 256x128.

Clocks and resets
-----------------

``clk`` runs at 800 MHz and ``reg_clk`` at 100 MHz, asynchronous to each other.
The block's port budgets count from the mean clock arrival inside it, so the level
above balances its clock to that arrival, which the clock report gives per corner.
The SRAM clock pins lead the register tree inside the block for the macros' input
hold; the level above sees only the block's clock ports.

Each reset pin is synchronized in its own domain, on assertion and on release,
and must stay low for at least four rising edges of its clock outside test mode. A
core reset takes effect at the third rising edge of ``clk`` after ``rst_n`` falls
and drops all work in flight. The register port stays usable for its ID and
status registers during a core reset.

Scan
----

In shift mode ``test_mode`` is 1 and both clocks run at 10 ns. ``scan_en`` is 1
while the chains shift and 0 for a capture, and is timed from its port with a
4 ns budget into both clocks' flops, so the level above drives it like any other
input of that mode.
Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 are
clocked by ``clk`` and chain 7 by ``reg_clk``. Every scan flop has only an
inverting output, so data inverts at each stage; the chain file
``build/rxe/place/scan_chains.txt`` lists each chain's flops in order.

Timing margins
--------------

Hold inside the block keeps 20 ps beyond the clock uncertainty at SS and FF, for
the few picoseconds that flat timing at the level above reads worse than the block
alone. The views carry no hold margin of their own.
