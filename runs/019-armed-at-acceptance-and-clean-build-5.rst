====================================================
019 ARMED at the Acceptance Edge and Clean Build 5
====================================================

1. ARMED and SWAP_PENDING in one STATUS read
============================================

Interface, section 3.3 has ARMED high until a marker is accepted and
SWAP_PENDING high while an accepted swap is in flight, so no STATUS read
shows both. The loader cleared its armed register from the stage-1 swap
flag, which is registered at the acceptance edge E, so the register fell
at E+1, while SWAP_PENDING, which counts the same flag, rose at E. A
STATUS read that sampled the register file between E and E+1 showed
both bits.

Change (commit 65a1e1a): the loader's ``armed`` output is its register
masked by the stage-1 swap flag, so the armed state ends at the
acceptance edge in STATUS and in the input capture's acceptance alike.
The acceptance itself is the same function as before (armed register and
not the swap flag). The mask comes from a register beside the input
capture, not from the ``in_valid`` and ``in_swap`` pins, whose 400 ps
input budget then does not reach the loader in the east column. ACTIVE_SET
and ACTIVE_LOADED still change one edge after the acceptance (interface,
section 4). At global route of clean build 5 (section 3) the paths
through the mask had 669 ps (to the input capture's swap flag) and 624 ps
(to the bridge's response register) of setup slack at SS on the flow's
constraints.

Testbench (commits 65a1e1a and de18b3c): every STATUS read through the
bench's read task fails if it shows ARMED with SWAP_PENDING, and the swap
run now ends with ``test_status_marker``, which sends a marker at each
``clk`` offset from 0 to 30 after a STATUS read's address phase, in two
passes of opposite ``hclk`` edge parity. Two sets alternate, so that a
read sampled in the cycle after the acceptance is told apart by
SWAP_PENDING with the old set still active; that read must equal BUSY 0,
ARMED 0, SWAP_PENDING 1 with the new ARMED_SET and the old ACTIVE_SET,
and the test fails if no read was sampled there. It runs inside the swap
run because sign-off's design check allows 12 bench runs.

``signoff run signoff/nlpc_top.toml --only bench`` with this bench:

=========================== ==================================================
RTL                         Result
=========================== ==================================================
before 65a1e1a              14 of 16 items: swap fails at STATUS 00951406 and
                            random at 00933b06, both ARMED with SWAP_PENDING
65a1e1a                     16 of 16; the sweep sampled the acceptance cycle
                            once in each pass, STATUS 00951404 and 00941504
=========================== ==================================================

``--only lock,design,bench,coverage,mutants`` then passed at the top on
the new RTL, with the one known survivor (``scan_en`` stuck at 0 in a
clock gate's test enable, run record 007).

2. SLVT share on the final databases
====================================

``scripts/slvt_share.py`` ran only on the tile's placed database, which
synthesis maps to LVT alone, while timing repair after the tile's clock
tree and the top's final flavor swaps may use SLVT. ``make
check-slvt-tile`` and ``make check-slvt-top`` now run it on each level's
``6_final.odb``, as parts ``slvt_tile`` and ``slvt_top`` of
``scripts/signoff_build.sh``, and the build fails above 25%
(specification, section 8.3). At the top the 16 tiles and the SRAM are
listed and not counted, since the tile is a level of its own and the SRAM
a kit macro. ``make check-slvt-bad``, which CI runs, shows the script
failing on a netlist with two SLVT cells of four
(``tests/cases/slvt_share_over.v``) and on a file that is not a database.
The figures of clean build 5 are in section 3.

3. Clean build 5
================

The machine of this session was new and its cache empty, so the mended
RTL was laid out by a full run of the flow at 8 threads for each stage.
``make tile-final tile-views`` built the tile from 04:32 to 05:03 (its
inputs are the same at every commit of this section), and ``make
signoff`` at commit de18b3c, with a clean tree, started at 05:03 on the
same folder and kept the tile's stages by their stamps. The flow has no
ECO script or patch bound to one layout, so the new layout needed none
and none was set aside.

3.1 First run, commit de18b3c
-----------------------------

::

    signoff_build: slvt_tile ended at 05:08:18 with status 0 after 0 min
    signoff_build: signoff_tile ended at 05:19:08 with status 0 after 10 min
    signoff_build: top_flow ended at 07:30:12 with status 0 after 141 min
    signoff_build: slvt_top ended at 07:30:16 with status 0 after 0 min
    signoff_build: scan_top ended at 07:37:13 with status 0 after 6 min
    signoff_build: scan_x_top ended at 07:38:58 with status 0 after 1 min
    signoff_build: flat_timing ended at 07:46:51 with status 0 after 16 min
    signoff_build: signoff_top ended at 08:07:20 with status 1 after 37 min
    signoff_build: tile_liberty ended at 08:08:08 with status 0 after 21 min
      SIGNOFF PASS nlpc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
      SIGNOFF FAIL nlpc_top (not signed off): 29 passed; failed: record
        fail setup_slack_ns: 0.003399, recorded as 0.024223 (within 0.02)
      FLAT func  slow setup_ps=2.9 hold_ps=25.8 cross_skew_ps=28.8 result=PASS
      FLAT func  fast setup_ps=211.7 hold_ps=5.0 cross_skew_ps=22.9 result=PASS
      slvt_share: PASS, SLVT 0.2% of 25144 cells (limit 25%)      (tile)
      slvt_share: PASS, SLVT 0.0% of 17204 cells (limit 25%)      (top)

The FLAT lines are cut to the figures that the README's table shows.
The four-state reset, the tile's scan shifts and
the tile views against flat timing (``tile_liberty``) passed as well.
The run was stopped at 08:20, during the hand-off views' check, to run
section 3.2; the hand-off, the IR sum and power did not run. Every other
check of the top's sign-off passed, ``gatesim`` (24 of 24) among them,
so the bench with the new test passes on the synthesized and final
netlists, and ``bench``, ``coverage`` and ``mutants`` (one survivor, as
before) on the RTL. The top's ``record`` compares with release 1.1's
figures in ``runs/signoff.csv``; only setup slack was off by more than
its 20 ps.

======================================== ===================== =====================
Figure                                   Clean build 2 (1.1)   Clean build 5, run 1
======================================== ===================== =====================
``clk`` mean arrival, SS / FF            415.6 / 254.7 ps      412.8 / 252.4 ps
Top cells                                17,109                17,204
Hold buffers                             616                   681
Clock tree buffers                       1,759                 1,842
Top setup, func, SS / TT / FF            +24.2 / +196.7 /      +3.4 / +163.4 /
                                         +272.6 ps             +219.9 ps
Top hold, SS / TT / FF                   +26.0 / +18.0 /       +26.4 / +14.9 /
                                         +10.2 ps              +7.8 ps
Port skew                                25.3 ps               17.1 ps
Clock-pin slew at TT                     37.3 ps               47.5 ps
Worst slew, SS                           301.3 ps              308.5 ps
Flat setup SS, hold FF                   +23.8, +5.3 ps        +2.9, +5.0 ps
Crossing skew, SS / FF                   27.3 / 22.5 ps        28.8 / 22.9 ps
Block at TT (sign-off)                   228.4 mW              228.8 mW
IR drop at the top (VSS)                 1.388%                1.390%
======================================== ===================== =====================

Top cells by origin (``scripts/cell_groups.py`` on ``6_final.v``):
logic 9,341 (9,338 in clean build 2), repair 4,197, clock tree 1,842,
port buffers 866, hold 681, crossing delay 144, leaf gates 116, enable
tree 17. The top's stage times were: placement 10.2, clock tree 2.8,
global route 9.7, detailed route 14.6, ECO 24.6 and 16.2, crossing
passes 17.0, 18.3 and 20.2, final 7.0 minutes.

The worst setup path at SS runs from the loader's broadcast register
``u_loader/coef_data[8]`` in the east column to lane 0's beat register
at the west end: 730 ps of RVT repeaters, among them a BUFx2 driving
17.9 fF at 150 ps of slew, with the launching clock 83.6 ps later than
the capturing one. The next is the reset register's path to lane 0, at
+18.6 ps flat. The ECO repairs setup to 25 ps on global-route
parasitics; on the routed ones the flow read +3.4 and +5.7 ps after its
two passes, and -1.2, +2.8 and +3.4 ps after the three crossing passes,
which move clock arrivals and wires after it. At global route the paths of section 1 had more
than 600 ps of slack, so the mend did not make this path.

3.2 Setup swaps in the final stage, commit 0f809f1
--------------------------------------------------

Change: ``flow/nlpc_top/vt.tcl`` step 4. While the worst functional path
at the slow corner has less than ``NLPC_VT_SETUP_MARGIN_PS`` = 20 ps,
each RVT cell on its data part, from the endpoint back to the launching
register, becomes the same cell in LVT, with the same outline and pins;
a swap is kept only if hold through the cell stays at or above
``NLPC_VT_HOLD_MARGIN_PS`` = 10 ps at both corners. No clock cell, no
position and no wire changes, and SLVT is not used. The margin of 20 ps
stands against the 25 ps to which the ECO repairs and the 20 ps that
``record`` allows against release 1.1's +24.2 ps.

Trial on a copy of the first run's ``6_1_fill.odb``, with the final
stage's parasitics: 21 cells swapped, 10 on the broadcast path to lane
0's ``coef_data[8]`` and 11 on the reset register's path to lane 0's
``rst_n``; hold through each swapped cell stayed between 76 and 366 ps.
Setup at SS went from +3.4 to +20.3 ps, hold stayed at +7.8 ps, and the
crossing registers' worst distance to a tile partner stayed at 26.3 ps.
A first version of the step also took the launch clock's buffers, since
a path's pins run from the endpoint back through the clock; it swapped
the clock line ``clk_line_6_1_0``, which moves every register under it,
and was mended before the commit to stop at the launching register.

``make signoff`` at 0f809f1 on the same folder started at 08:24. The
stage stamps count every project file that a sourced Tcl file names,
comments included, and ``flow/nlpc_top/clock.tcl`` sources
``cross.tcl``, whose header names ``vt.tcl``. The run therefore repeats
the top's flow from the clock tree. Its clock-tree database had the same
checksum as the first run's (``3515ce9ef30ebe0dec61``). The stamp rule
was not narrowed, since that changes every stamp and rebuilds both
levels.

3.3 Second run, commit 0f809f1
------------------------------

``make signoff`` at 0f809f1, with a clean tree, on the first run's
folder, from 08:24 to 11:14 (2 hours 50 minutes), ended with
``signoff_build: PASS``. The tile's stages and the top's synthesis,
floorplan and placement were kept by their stamps; the top's flow ran
again from the clock tree in 121 minutes (clock tree 4.1, global route
12.8, detailed route 14.6, ECO 22.2 and 15.5, crossing passes 14.9, 15.7
and 15.0, final 6.0 minutes). The global-route database's checksum
differed from the first run's, but its repair figures, and every figure
of the ECO and crossing passes, were the same as in the first run.

::

    signoff_build: signoff_tile ended at 08:38:02 with status 0 after 14 min
    signoff_build: top_flow ended at 10:25:13 with status 0 after 121 min
    signoff_build: scan_top ended at 10:31:38 with status 0 after 6 min
    signoff_build: flat_timing ended at 10:40:41 with status 0 after 15 min
    signoff_build: signoff_top ended at 10:55:41 with status 0 after 30 min
    signoff_build: handoff ended at 11:11:13 with status 0 after 3 min
    signoff_build: power_corners ended at 11:14:13 with status 0 after 3 min
      signoff_tile: SIGNOFF PASS nlpc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
      signoff_top: SIGNOFF PASS nlpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
      FLAT func  slow setup_ps=21.6 hold_ps=25.8 cross_skew_ps=28.8 result=PASS
      FLAT func  fast setup_ps=211.7 hold_ps=5.0 cross_skew_ps=22.9 result=PASS
      slvt_share: PASS, SLVT 0.2% of 25144 cells (limit 25%)      (tile)
      slvt_share: PASS, SLVT 0.0% of 17204 cells (limit 25%)      (top)
      ir_sum: VSS top 1.390% + tile 0.329% = 1.719% (at most 3.0%) ok
    signoff_build: PASS

The FLAT lines are cut as in section 3.1. Every part of the build passed:
the tile views against flat timing, the tile's hand-off views and their
comparison, the scan shift of both levels in Verilator and of their own
chains in four states, the four-state reset, the hand-off, the IR sum and
power by corner. The top's ``record`` compared with release 1.1's figures
and passed.

The final stage's setup step took round 0 from +3.4 ps at lane 0's
``coef_data[8]`` and round 1 from +19.1 ps at lane 0's ``rst_n``, and
swapped 21 RVT cells to LVT, as in the trial of section 3.2; hold through
them stayed between 76 and 366 ps. The flow read +20.3 ps after it,
sign-off +21.0 ps and flat timing +21.6 ps at SS. Every other figure of
the top's sign-off and of flat timing is the same as in the first run,
but for power, which moved in its fifth digit:

======================================== ===================== =====================
Figure                                   Clean build 5, run 1  Clean build 5, run 2
======================================== ===================== =====================
Top setup, func, SS / TT / FF            +3.4 / +163.4 /       +21.0 / +163.4 /
                                         +219.9 ps             +219.9 ps
Top hold, SS / TT / FF                   +26.4 / +14.9 /       +26.4 / +14.9 /
                                         +7.8 ps               +7.8 ps
Flat setup SS, hold FF                   +2.9, +5.0 ps         +21.6, +5.0 ps
Top leakage at TT (sign-off)             147.23 uW             147.28 uW
Block at TT (sign-off)                   228.8 mW              228.8 mW
======================================== ===================== =====================

Figures of the second run that the first did not reach: VDD drop 1.317%
at the top and 0.337% in a tile (1.654% in all, at most 3.0%); the top's
own cells at TT 19.77 mW, 7.66 mW of it in the clock tree; the block
226.0 mW with the SRAM at the specification's 4 mW, 228.8 mW with its
Liberty power (``scripts/power_corners.sh``); the tile's hand-off views
against flat timing. The four-state reset took 1 min 35 s and the top's
scan shift 6 min 23 s. The tile views, against flat timing of the five
worst func-mode paths each way, were optimistic by at most 3.6 ps for
setup and 3.5 ps for hold in both runs, and the hand-off's views gave the
same figures (SS setup +3.6 into and -1.6 out of the tiles, hold -1.8 and
+3.5; FF setup +1.8 and +2.7, hold +1.9 and +1.6 ps).

``make top-picture`` on this run's final database drew the same picture,
pixel for pixel, as on the first run's: the swaps keep every outline.

4. Recording
============

``runs/signoff.csv`` held release 1.1's figures of the top. ``signoff
run signoff/nlpc_top.toml --record`` and ``signoff run
signoff/nlpc_tile.toml --record``, each with its own ``--out``, on the
folder of section 3.3 at commit 9a9a6c2 (documents alone after 0f809f1)
gave SIGNOFF PASS at both levels (29 and 27 passed, ``record`` not
compared). The tile's rows did not change. The top's changed in setup
slack (0.024223 to 0.021014 ns), hold slack (0.010212 to 0.007831 ns),
power (228.4 to 228.808 mW), cell area (2771.76 to 2793.6 um2), wire
length (371,736 to 372,114 um), synthesized cells (9,471 to 9,474) and
timed endpoints (24,457 to 24,463).
