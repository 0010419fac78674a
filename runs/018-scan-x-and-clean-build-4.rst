===================================================
018 Four-state Scan Shift and Clean Build 4
===================================================

1. Four-state scan shift
========================

Since the scan shift moved to Verilator (run record 016), which has two
states, no run showed that a chain's output is free of unknowns from the
functional logic. The Icarus bench that did so took about an hour at the
top, because the 16 tiles' netlists are simulated inside it.

Change: ``scripts/scan_shift.sh --four-state`` (``make check-scan-x``,
bench ``tests/scan/nlpc_scan_x_tb.sv``) shifts the netlists in Icarus
with every functional input, ``rst_n`` and ``hresetn`` unknown and every
flip-flop starting unknown. A chain passes only if its first known bit
comes out exactly its length after the first bit shifted in, every later
bit equals the bit sent, and no unknown follows. The top's run replaces
each tile by a stub with the tile's ports and unknown outputs, and the
chain tracer (``tests/scan/scan_chains.py --tiles``) counts the tiles on
each chain: chains 0 to 15 each pass through one tile and hold no top
flop, chains 16 to 18 are the top's own. The top's own chains are
checked, and the chains through a tile must read no known bit at all,
since the stub drives an unknown. Each stub also fails the run where the
top gives its tile an unknown clock, scan enable, test mode or scan
input at a clock edge. ``make check-scan`` and ``scripts/signoff_build.sh``
run the four-state shift after the Verilator shift at each level.

Runs on release 1.1's databases (clean build 3's ``6_final.odb`` of both
levels, two runs at a time):

======================================= ============================================ ======
Run                                     Result                                       Time
======================================= ============================================ ======
``--four-state tile``                   chain 0, 1,530 stages, first known bit at    154 s
                                        cycle 1,530, 1,658 compared, 0 wrong: PASS
``--four-state top``                    chains 16 and 17, 2,068 stages, and chain    74 s
                                        18, 95 stages (inverting), first known bit
                                        at their length, 0 wrong: PASS
``--four-state --break tile``           first known bit at 1,529, 824 wrong: FAIL    176 s
``--four-state --x-leak tile``          unknown after the chain length, first        130 s
                                        known bit at 1,607: FAIL
``--four-state --break top``            chain 16, first known bit at 2,067,          84 s
                                        1,079 wrong: FAIL
``--four-state --x-leak top``           unknown after the chain length, first        82 s
                                        known bit at 2,073: FAIL
======================================= ============================================ ======

``--x-leak`` moves the scan enable of the middle flop of chain 0 (tile)
or chain 16 (top) to ``rst_n``. A missing database, a missing ``iverilog``
and a time-out (a stand-in ``timeout`` of 20 s) each failed the tile's run.
The stubs' own check was seen to fail once on a copy of the top's
netlist with tile 0's scan enable on ``rst_n``, run in Icarus by hand,
not through the script.

Found on the way. ``scan_shift.sh --break top`` had stopped at
"breaking chain 16" on release 1.1's netlists, before any simulation:
the flop next to the break has an escaped name (``\g_lane...``), which
Python's ``re.sub`` read as a group reference. Run record 016 showed
``--break`` failing on release 1.0's netlists only. The tracer now
inserts the new net through a function, and the Verilator ``--break
top`` run fails in the simulation itself (chain 16, 1,122 of 2,196 bits
wrong, 345 s). The Verilator runs without a bad input still pass (tile
51 s, top 348 s).

What is not covered. The top-level buffers between the scan ports and
the tiles on chains 0 to 15 are shifted only in the two-state run; the
tracer finds only buffers and inverters there. With a scan enable
unknown, the kit's scan flop model still gives a known 0 where both of
its data inputs are 0, so a leak can show as occasional known bits; the
length rule fails it all the same. The four-state bench uses Icarus's
fixed random seed.

2. Views and reports against the corrected flow notes
=====================================================

The sign-off command's notes on closing were corrected after version
1.2: a block's timing views must be written in one session for each
corner, since with several corners loaded the fast view got the slow
clock-to-output, and ``write_timing_model`` counts the clock port's
driving cell into every arc. The tile's views were read against both
points: ``flow/nlpc_tile/views.tcl`` runs once for each corner with that
corner alone loaded, and reads the constraints without the ports'
driving cells and loads. The top's ECO reads each corner's parasitics
with ``read_spef -corner``, and the stage reports load one corner. The
top has no generated clock. Nothing was changed.

3. What the incremental route rewires
=====================================

Each of the top's crossing passes routes only the nets that it changed
(``NLPC_ECO_ROUTE=incremental``), but the detailed router still works
over the whole die (run record 017, section 12). The wires of every
signal net in clean build 3's second and third crossing passes'
databases were compared by their encoding (length and number of
entries): the third pass changed 4 nets, and 2,931 of the 17,888 nets
came out with different wires. The router's first iteration, over the
whole die, reported 4,584 violations and took 8 minutes 27 seconds of
the pass's 18 minutes 19 seconds; which of them came from the kept
wires was not traced. Nothing was
changed, since a faster route changes the layout and needs a full build
to judge.
