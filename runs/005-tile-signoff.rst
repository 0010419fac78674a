===========================
005 Tile Sign-off
===========================

1. Run
======

``signoff run signoff/nlpc_tile.toml --record`` on the routed tile of run 004
(commit 8bb5a8c, 17 pairs) ended with SIGNOFF PASS and wrote the main figures
to ``runs/signoff.csv``. The run took about 8 minutes. Its check lines are
given below.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 9 s
    PASS  grid         7 of 7 items passed, 17 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    6 of 6 items passed, 22 s
    PASS  design       14 of 14 items passed, 26 s
    PASS  crossings    2 of 2 items passed, 37 s
    PASS  parasitics   3 of 3 items passed, 40 s
    PASS  electrical   13 of 13 items passed, 42 s
    PASS  slack        30 of 30 items passed, 42 s
    PASS  equiv        5 of 5 items passed, 43 s
    PASS  corners      11 of 11 items passed, 46 s
    PASS  lvs          7 of 7 items passed, 88 s
    PASS  routing      6 of 6 items passed, 101 s
    PASS  exceptions   3 of 3 items passed, 105 s
    PASS  constrained  19 of 19 items passed, 105 s
    PASS  clocks       10 of 10 items passed, 105 s
    PASS  sdc          20 of 20 items passed, 105 s
    PASS  coverage     3 of 3 items passed, 183 s
    PASS  bench        15 of 15 items passed, 297 s
    PASS  gatesim      24 of 24 items passed, 321 s
    PASS  drc          3 of 3 items passed, 338 s
    PASS  mutants      2 of 2 items passed, 360 s
    PASS  rtl          6 of 6 items passed, 388 s
    PASS  power        3 of 3 items passed, 456 s
    PASS  ir           2 of 2 items passed, 478 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nlpc_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

2. Figures
==========

The main figures are listed in the following table.

=========================== ==============
Figure                      Value
=========================== ==============
Setup slack (worst corner)  +24.6 ps
Hold slack (worst corner)   +4.4 ps
Synthesized cells           24,951
Cell area                   3,272.9 um2
Core area                   5,497.9 um2
Power on the workload       12.6 mW
=========================== ==============

3. Not covered
==============

The tile is tested where it stands, through the top's testbench. Flat timing
of the whole block, which includes the crossings into and out of the tile,
is not part of this run.
