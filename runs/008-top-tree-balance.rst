==============================
008 Top Tree on Routed Wires
==============================

1. One target for the whole die
===============================

Run 006 balanced each lane on its own. The lanes then stood up to 290 ps
apart at SS, and the capture registers sat 190 ps off the mean arrival
that the port budgets count from, so a fresh session read -73.3 ps of
setup and -55.6 ps of hold. The balance now treats every leaf of ``clk``
(the register pins on one net) and every tile (clock pin plus the tile's
insertion delay) as a group, and delays each group that is early against
one target for the whole die. Delay goes in top down, as a chain of
buffers at the highest net whose every group is early, and ahead of a
clock gate where that net is the gate's output, so that the gate's enable
is timed against the edge that its registers see.

Arrivals are read midway between the early and the late path, as the port
budgets read them. A chain is 1.35 times slower at SS than at FF, while
the tree built by the tool varies between 1.6 and 1.9, so a group's delay
splits the difference between its two leads.

==================================== ============ ============
Placement parasitics                 Before       After
==================================== ============ ============
Groups                               549          549
Spread at SS                         238.0 ps     56.6 ps
Spread at FF                         156.3 ps     53.8 ps
Balance buffers                      n/a          812
Fresh session, SS setup              -73.3 ps     -0.6 ps
Fresh session, FF hold               -55.6 ps     met
Hold buffers (flow, 20 ps margin)    7,089        5,800
==================================== ============ ============

2. Global route shows the detours
=================================

The first global route of that tree read -132.5 ps of hold at FF from the
tiles' result outputs into the output capture (406 endpoints), and the
flow's hold repair stalled at -112 ps on ``u_output_capture/out_data[631]``:

::

    301.6 ^ g_lane[15].u_tile/clk (nlpc_tile)
    517.0 v g_lane[15].u_tile/res_data[31] (nlpc_tile)
     96.5 ^ clkbuf_leaf_38_u_output_capture/data_clk/Y (BUFx8_ASAP7_75t_L)
     74.7 ^ u_output_capture/out_data[631]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    656.8     capture clock at the register

The output capture has one clock gate for its 640 registers, which stand
beside the result pins of every tile. The tree builder clusters leaves by
distance alone, and one leaf joined registers in two column channels 64 um
apart. Above M6 the top has only M7, which runs north to south, so such a
wire is routed around the tile between the channels, and the placement
estimate (M5 resistance, straight wires) missed it by about 200 ps.

Three changes followed:

- A clock gate whose registers lie in several clusters (split where they
  leave a gap of 20 um) is copied once a cluster before the tree, each copy
  on the gate's clock, enable and test enable. The output capture's gate
  became 16 gates.
- Leaves are built at most 30 um across and 20 sinks large.
- The balance reads global-route parasitics, routing each round's changes
  incrementally.

==================================== ============ ============
Global-route parasitics, probe       Before       After
==================================== ============ ============
Groups                               494          494
Spread at SS                         258.9 ps     57.1 ps
Spread at FF                         201.8 ps     57.9 ps
Balance buffers                      n/a          638
==================================== ============ ============

A fresh session on the probe (a new global route) placed the port
registers, against the mean arrival of 727.3 ps at SS and 443.6 ps at FF,
as in the following table. The input capture still spreads inside its
leaves, by up to 70 ps among the 20 registers of one leaf.

==================== ======== ================== ==================
Registers            Count    SS (ps)            FF (ps)
==================== ======== ================== ==================
Input capture        259      654.3 to 785.8     399.7 to 490.4
Output capture       641      701.6 to 765.7     429.5 to 484.8
Tiles (with tree)    16       680.7 to 745.4     427.6 to 477.6
Lane registers       2,816    699 to 762         427 to 488
==================== ======== ================== ==================

3. Stage runs and the routed top
================================

The first two stage runs with global routing inside the tree stage
crashed in the detailed placer (signal 11 in
``grt::GlobalRouter::addDirtyNet``), inside an incremental pass as well, so
the tree stage now ends after the balance and the SRAM tap, and
legalization and repair run in the global-route stage. Global route left no
overflow, with setup +18.4 ps and hold +19.6 ps in the flow (5,472 hold
buffers at a 20 ps margin). Detailed routing took 12 minutes and left no
violation.

The first sign-off run of the routed top (commit 0355103, checks split over
five runs with their own output folders) gave the following figures.

==================================== ========================================
Check                                Result
==================================== ========================================
Setup, SS / TT / FF                  +39.3 / +185.8 / +261.2 ps
Hold, SS / TT / FF                   -49.5 / -36.0 / -34.1 ps (84 / 127 / 184
                                     endpoints, input capture to the lanes'
                                     window registers)
Port skew, SS                        130.5 ps (at most 50), input capture
Clock-pin slew, TT                   223.6 ps (at most 60), 230 pins
Slew                                 4,474 pins, the ``scan_en`` and
                                     ``test_mode`` nets
Placed cells                         19,953
Routing, LVS, power, grid            pass
==================================== ========================================

Extraction read the clock leaves of the input capture 60 to 130 ps earlier
at SS than global routing had (530 to 665 ps against a mean of 661 ps),
while every other group lay within 45 ps of the mean. The flow's constraints
hold ``scan_en`` and ``test_mode`` by case analysis, and repair_design
leaves such nets alone, so the two nets had no buffer tree.

4. ECO
======

The ECO stage works on the routed and filled database. It extracts the
wires, delays each input capture leaf toward the mean arrival (30 buffers
on 13 leaves), sizes up six clock drivers whose pins see more than 80 ps at
SS, frees the test pins so that repair_design buffers them (366 buffers on
159 nets), repairs hold with a 10 ps margin (82 buffers), legalizes only
the new and resized cells, and routes again every net on a cell that
changed.

The stage ran through the edits, but its detailed routing did not stay
incremental: track assignment took every net (82,024 vertical wires), and
the first pass ended with 752,399 violations, so the run was stopped and
the routed database before the ECO stands. ``top-final`` follows the route
stage again, and ``top-eco`` is kept apart until its routing is mended
(most likely by a full global route of the edited database before
``detailed_route``, so that every net keeps a guide).

5. Sign-off of the routed top
=============================

The full sign-off run of the routed top (commit 5c1b6e9, 229.5 mW of which
209.0 mW in the tiles and the SRAM) ends in SIGNOFF FAIL: 25 checks pass,
and slack (hold), clocks, electrical, ir and record fail. Its timing
figures equal those of section 3. The IR drop and the flat timing were
measured as follows.

==================================== ========================================
Check                                Result
==================================== ========================================
IR drop, top, VDD / VSS              1.313% / 3.989% (at most 2.5%)
IR drop, top plus tile (own script)  1.650% / 4.318% (at most 3%)
Flat timing, setup at SS             +43.5 ps
Flat timing, hold at SS / FF         -49.5 / -34.1 ps, the top's own misses
Tile boundary, worst hold at FF      +1.2 ps (``win_swap`` to ``swap[3]``)
DRC, LVS, routing, crossings, equiv  pass
==================================== ========================================

The VSS drop peaks at the west end of the south strip, where the nearest
VSS bump is farthest, because the VSS bumps sit half a pitch in from the
VDD bumps in both directions. The hold misses, the port skew, the clock-pin
slew and the test pins' slew all have the ECO above as their fix. None of
them asks for an RTL change.
