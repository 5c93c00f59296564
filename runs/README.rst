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
=========================== ======= =========== ========= ======== ========== ========= ===== ==========

Records: threads.rst (the size rule and the choice of ``THREADS``).
