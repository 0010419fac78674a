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

4. Clean build 4: one ``make signoff`` from an empty folder
===========================================================

Clean build 3 (run record 017, section 11) passed at both levels only
over two sessions. Clean build 4 ran ``make signoff`` in a fresh clone of
commit c9c3b9a, with ``build/`` linked to a new, empty cache folder, from
17:39 to 21:56 on 27 December (8 threads for each stage; CI ran beside
it for 12 minutes, and the four-state trials of section 1 for a few). Commit c9c3b9a
holds release 1.1's design and flow (cc25549) and the sign-off build's
order of parts (run record 017, section 12); the four-state scan shift
of section 1 came after it and is not part of this build. The build
ended in one run:

::

    signoff_build: signoff_tile ended at 18:30:59 with status 0 after 14 min
    signoff_build: scan_top ended at 21:06:56 with status 0 after 7 min
    signoff_build: flat_timing ended at 21:15:32 with status 0 after 15 min
    signoff_build: signoff_top ended at 21:34:23 with status 0 after 34 min
      signoff_tile: SIGNOFF PASS nlpc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
      signoff_top: SIGNOFF PASS nlpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
      FLAT func  slow setup_ps=23.8 hold_ps=25.8 cross_skew_ps=27.3 result=PASS
      FLAT func  fast setup_ps=270.5 hold_ps=5.3 cross_skew_ps=22.5 result=PASS
      ir_sum: VDD top 1.319% + tile 0.337% = 1.656% (at most 3.0%) ok
      ir_sum: VSS top 1.388% + tile 0.329% = 1.717% (at most 3.0%) ok
      POWER nlpc_top TT total_mw=19.365546 clock_mw=7.235658
    signoff_build: PASS

The FLAT and POWER lines are cut to the figures that the README's table
shows. ``record`` passed at both levels (18 of 18 items at the tile, 20
of 20 at the top), so the layout's figures equal release 1.1's recorded
ones. Both levels' ``6_final.odb`` are byte for byte those of clean build
3, and the top's GDS differs from clean build 3's only in the dates of
its library and structure records. The top's cells by origin
(``scripts/cell_groups.py``) are 17,109, of which 616 hold buffers. The
memory in use, read every 30 seconds, reached 32.9 GB, at 21:05 while
the top's sign-off, scan shift and flat timing ran.

The four-state scan shift of section 1, run afterwards by commit
8ecb57c's script on this build's databases, passed at both levels
(tile 3 minutes 11 seconds, top 1 minute 13 seconds).

This machine ran the stages faster than clean build 3's, as shown in the
following table (minutes, ``build/nlpc_top/stamps/times.txt``).

============================== ================ ================
Stage                          Clean build 3    Clean build 4
============================== ================ ================
Tile's flow and views          65               37
Top's placement                21.2             14.1
Top's clock tree               5.0              4.0
Top's global route             11.8             8.6
Top's detailed route           22.9             14.7
Top's ECO passes               43.9, 34.7       28.1, 17.7
Top's crossing passes          34.7, 36.9, 31.6 23.6, 21.4, 22.4
Top's final stage              11.3             7.8
Top's flow in all              256              164
============================== ================ ================

The whole build took 4 hours 17 minutes. The stage times depend on the
machine, and a slower one took about six hours (clean build 3). The
detailed router's work in the five passes (section 3) remains the
largest share.

5. The sign-off build with the four-state scan shift
====================================================

The changed ``scripts/signoff_build.sh`` of section 1 was then run for
real: the clone of clean build 4, brought to commit 7964cb6, ran ``make
signoff`` again on clean build 4's folder from 21:57 to 23:11 (1 hour
14 minutes, 8 threads for each stage). Every stage of both flows was kept
by its stamps. The four-state shifts ran in their places, after each
level's Verilator shift, and the top's parts waited for the tile's:

::

    signoff_build: scan_x_tile ended at 22:08:25 with status 0 after 3 min
    signoff_build: signoff_tile ended at 22:17:30 with status 0 after 13 min
    signoff_build: scan_x_top ended at 22:26:07 with status 0 after 1 min
    signoff_build: signoff_top ended at 22:52:09 with status 0 after 34 min
      signoff_tile: SIGNOFF PASS nlpc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
      signoff_top: SIGNOFF PASS nlpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
      scan_x_top.log:SCAN X PASS
      scan_x_tile.log:SCAN X PASS
    signoff_build: PASS

Flat timing, the IR sum and power gave section 4's figures. This run
did not build from an empty folder; clean build 4 did, at c9c3b9a.
