==================================================
014 Clean Sign-off Build and Release 1.0
==================================================

1. Run
======

A fresh clone of commit 6bee54c, with ``build/`` linked to a new, empty
cache folder, ran ``make signoff`` once from start to end (started 04:12,
2026-12-26), with nothing copied in from another folder and the thread
counts of the Makefiles (8 for each flow stage). The build made the tile to
GDS and its views, the top through route, both ECO passes, the three
crossing passes and the final stage, then ran side by side
(``scripts/signoff_build.sh``): ``signoff run`` at both levels, flat timing
at SS and FF in both modes with the crossing skew, the IR sum, the
four-state reset, the scan shift through every chain at both levels, and
the hand-off. Every part ended with status 0.

The stage times are given in the following table, in minutes, against the
earlier runs of the same flow (run record 011, section 7, and run record
013, section 3).

============ ===== ===================== =====================
Stage        Tile  Top                   Top, earlier
============ ===== ===================== =====================
Synthesis    1.6   0.4                   0.7
Floorplan    0.7   1.1                   1.1
Placement    1.8   12.1                  7.5
Clock tree   1.6   10.8                  12.2
Global route 1.8   61.6                  62.9
Route        15.4  12.8                  14.9
ECO passes   n/a   24.0, 20.4            22.9, 15.7
Crossing     n/a   18.6, 20.8, 18.2      15.0, 16.4, 18.7
Final        1.5   5.7                   5.0
Total        24.4  205.4                 about 200
============ ===== ===================== =====================

The tile and its views were done at 04:38, the top at 08:04, and ``make
signoff`` ended with status 0 at 09:14, after 5 hours and 2 minutes. The checks
after the top took 30 minutes (top sign-off), 12 minutes (flat timing) and
69 minutes (scan shift of the top), side by side. The placement
took longer than before, beside the tile's sign-off and a trial of run record 015.

2. Verdicts
===========

The verdict lines of the build are given below (from ``build/logs``).

::

    SIGNOFF PASS nlpc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS nlpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FLAT func  slow setup_ps=27.3 hold_ps=25.2 out_setup_ps=124.1 out_hold_ps=84.1 back_setup_ps=545.1 back_hold_ps=34.0 cross_skew_ps=27.2 result=PASS
    FLAT func  fast setup_ps=234.8 hold_ps=7.8 out_setup_ps=523.4 out_hold_ps=28.8 back_setup_ps=742.0 back_hold_ps=9.8 cross_skew_ps=24.8 result=PASS
    FLAT shift slow setup_ps=788.7 hold_ps=25.2 cross_skew_ps=27.2 result=PASS
    FLAT shift fast setup_ps=891.5 hold_ps=7.8 cross_skew_ps=24.8 result=PASS
    FLAT slow: 0 endpoints untimed in every mode
    FLAT fast: 0 endpoints untimed in every mode
    flat timing: PASS
    4STATE 378 clk and 149 hclk samples, 6 of 6 transfers answered, 0 unknown
    4STATE PASS
    SCAN chain  0:  1530 stages, not inverting, first known bit at cycle  1530,  1658 bits compared, 0 wrong:     ok
    SCAN PASS
    SCAN chain  0 to 15: 1530 stages each, not inverting, 0 wrong
    SCAN chain 16:  1946 stages, not inverting, first known bit at cycle  1946,  2562 bits compared, 0 wrong:     ok
    SCAN chain 17:  2190 stages, not inverting, first known bit at cycle  2190,  2318 bits compared, 0 wrong:     ok
    SCAN chain 18:    95 stages,     inverting, first known bit at cycle    95,  4413 bits compared, 0 wrong:     ok
    SCAN PASS
    ir_sum: VDD top 1.323% + tile 0.337% = 1.661% (at most 3.0%) ok
    ir_sum: VSS top 1.395% + tile 0.329% = 1.724% (at most 3.0%) ok
    ir_sum: PASS

The first SCAN lines are the tile's chain and the rest the top's 19
chains, of which chains 0 to 15 are shown as one line. The flat timing
lines are shortened here; ``runs/014/flat_timing.txt``
(``scripts/flat_excerpt.sh``) holds each run's full summary with its worst
setup and hold path, the crossing pairs and the boundary paths. The TNS
was 0 in every mode and corner at both levels.

3. Against run record 013
=========================

The final top's DEF and routed netlist are byte for byte those of run
record 013, and so are the tile's final netlist and DEF and every view
that the top reads (LEF, Liberty of each corner, clock windows, insertion
delays). The placement, tree and route databases of the top are identical
files too. The database files of global route, the ECO passes and the
final stage differ in their bytes while the layouts they lead to do not;
what differs inside them was not traced. So every figure of the signed-off
layout equals run record 013's, as the following table shows.

============================ ================================ ==========
Figure                       This build                       Run 013
============================ ================================ ==========
Tile setup / hold            +24.6 ps SS / +4.4 ps FF         same
Top setup, func              +32.0 / +166.7 / +240.4 ps       same
                             (SS / TT / FF)
Top setup, shift             +788.7 / +857.9 / +891.5 ps      same
Top hold, both modes         +25.2 / +17.5 / +8.7 ps          same
Flat setup / hold            +27.3 ps SS / +7.8 ps FF         same
Crossing skew                27.2 ps SS, 24.8 ps FF           same
Port skew, clk               40.3 / 32.4 / 28.9 ps            same
Worst slew                   309.3 / 274.1 / 258.4 ps         same
IR, top + tile, VDD / VSS    1.661% / 1.724%                  same
SLVT share, tile / top       0.2% / 0.0%                      same
DRC / LVS                    0 / pass at both levels          same
Cells, tile / top / total    25,144 / 25,525 / 427,829        same
Die, tile / top              5,841 / 142,899 um2              same
Power at TT, tile / block    12.64 / 233.5 mW                 same
============================ ================================ ==========

The figures that sign-off wrote equal those in ``runs/signoff.csv`` apart
from its rounding, so the file stands for this build as it is.

4. Margins
==========

The three smallest margins of the top and the pin or path behind each:

- Slew, 309.3 ps of 320 ps at SS, at ``u_output_capture/place6334/A``, a
  repair buffer on the output capture's long nets (run record 011).
- Hold at FF, +8.7 ps at the top (both modes), from
  ``u_input_capture/data[20]`` to ``g_lane[0].u_lane_regs/win_data[20]``:
  the window registers are clocked later than the input capture, to meet
  their tile partners (run record 015). Flat timing reads +7.8 ps inside
  tile 8, from ``pair_term[10].stage4_triplet[33]`` to ``valid[5]``.
- Crossing skew, 27.2 ps of 30 ps at SS, between
  ``g_lane[15].u_lane_regs/rst_n`` and
  ``g_lane[15].u_tile/u_coef.active_codes[89]``; 24.8 ps at FF, between
  lane 0's reset register and ``valid[7]`` of its tile.

5. Hand-off parts on the same build
===================================

The hand-off parts that came after commit 6bee54c (commits 369d1fa to
0e6da64) changed no file that a flow stage reads. The clone was brought to
0e6da64 and every stage of both levels checked its inputs again: all 19
stages were kept. These parts then ran on the same build:

- ``make check-tile-liberty``: the flow's tile views against flat timing at
  the tile ports, at most +37.6 ps optimistic (SS setup into the tiles)
  and +28.6 ps for hold (SS, out of the tiles). PASS as a comparison.
- ``make tile-handoff-views check-tile-liberty-handoff``: the hand-off
  views within +1.9 ps of flat timing at both corners. PASS.
- ``make handoff``: the floorplan check of the pin order (``in_data`` 256
  and ``out_data`` 640 bits west to east by index on the south edge), the
  standalone constraints of both modes at SS and FF, each read again and
  giving each clock's and port's slack within 0.001 ps of the project's
  constraints, and the views collected with their sums.
- ``make check-power-corners``: 192.1 / 230.7 / 305.1 mW at SS / TT / FF
  for the block with the SRAM at 4 mW; at TT the tile and the top's own
  cells equal sign-off's figures.
- ``make top-hold-report`` (run record 015).

6. Release runs
===============

On the same build at commit 0e6da64, ``signoff run signoff/NAME.toml
--release`` (own output folders) gave the following verdicts, with the
pending list empty.

::

    SIGNOFF PASS nlpc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS nlpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The commits after 0e6da64 up to the release tag ``v1.0`` change only
documents, run records and ``scripts/flat_excerpt.sh``, which no flow stage
or sign-off check reads. ``make ci`` passed on a fresh clone of 2ac710c
with an empty HOME (6 passed, 0 failed, 798 s).

7. Not run
==========

- The flat timing of the hand-off and the tile views' comparison cover
  SS and FF; TT was timed by sign-off alone.
- Shift mode was not compared through the tile views.
- The top's four-state check ran on the synthesized netlists, as the
  build defines it, not on the routed ones.
