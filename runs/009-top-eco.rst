=============================================
009 Top Grid, Test Pins, Gate Split and ECO
=============================================

1. Causes read from the sign-off run of record 008
==================================================

Each miss of the routed top's sign-off run (commit 5c1b6e9) was traced to
its cause in the database before anything changed.

- VSS drop, 3.989% at (1.8, 42.1 um). The map of ``VSS.voltage.csv`` in
  20 by 25 um bins showed the drop along single rows at the edges of the
  channels (y = 42.12 um and the row above the middle tiles), worst at the
  west end and falling eastwards. The M5 VSS straps of the south strip ended
  at y = 41.603 um, below the outer rail at y = 42.12 um: the grid's halo
  around the tiles equalled the rows' halo (1.08 um), and the straps
  stopped at the last rail below the outermost one, which lies on the
  halo's edge. That rail then
  drew its ground along M1 and M2 from the first column channel, 56 um
  east. Record 008 put this down to the bump pattern; the bumps were not
  the cause.
- Slew on 4,474 pins. The flow's constraints are written out by synthesis
  (``1_synth.sdc``), with ``scan_en`` and ``test_mode`` held by case
  analysis, and repair_design leaves constant nets alone.
- Port skew, 130.5 ps, and hold, -49.5 ps. The input capture's 256
  registers run 300 um along the south strip under one clock gate; the
  tree builder gave them leaves of 20 registers spread over up to 215 um.
  Global routing read those long leaves 60 to 130 ps later at SS than
  extraction, and the balance, done on global-route parasitics, left them
  early.
- Clock-pin slew, 223.6 ps. The same long leaves, and two leaves whose
  registers lie 100 um from their BUFx24 driver (``u_reset_sync`` and the
  lane-14 registers beside it).

2. Changes
==========

- Grid: the top grid's halo around the tiles and the SRAM is now 0.54 um
  (``NLPC_PDN_HALO``). On the floorplan, the rail at y = 42.12 um west of
  the first column channel has 30 VSS vias where it had none.
- Test pins: ``NLPC_TEST_PINS_FREE = 1`` belongs to synthesis, so that no
  stage holds the test pins constant; repair_design then buffers both nets
  in placement (356 buffers on 181 nets). Sign-off's modes and the
  project's checks still hold them per mode.
- Gate split: a clock gate's register cluster longer than 60 um
  (``NLPC_GATE_SPAN_UM``) is cut into equal shares before the tree; the
  input capture has 10 gates, the output capture 16.
- ECO (``flow/nlpc_top/eco.tcl``, ``make top-eco``): on extracted
  parasitics, leaves over 60 ps of clock-pin slew at SS get the largest
  clock driver, or a buffer beside each 25 um group of registers where the
  leaf is longer; port-register leaves more than 15 ps ahead of the mean
  arrival get delay chains; then slew and capacitance (20% margin), setup
  (10 ps) and hold (20 ps). Two passes: the second repeats the arrival,
  slew and setup steps on parasitics that include the first pass's clock
  cells, and repairs hold.

3. Routing after the ECO
========================

Routing only the changed nets beside the old wires did not work: with the
guides of every other net cleared, the detailed router still rerouted the
block around the old wires (over 660,000 violations in its first pass).
The ECO therefore takes off every signal wire, routes the block globally
and in detail as the grt and route stages do, with only the ECO's cells
free to move. On the previous routed top this took 22 minutes and ended
with no violation.

4. Trial on the placement before the test-pin change
====================================================

The ECO ran once as a single pass (clock slew by larger drivers only, port
arrivals, slew repair without margin, hold repair with 20 ps) on a routed
top whose synthesis still held the test pins, in a folder outside the
build tree, judged with ``-D top_work``. Sign-off of slack, clocks,
electrical and IR on it:

==================================== ================== ==================
Check                                Record 008         Trial
==================================== ================== ==================
Clock-pin slew, TT                   223.6 ps           met
Port skew, SS                        130.5 ps           51.98 ps (limit 50)
Hold, SS / TT / FF                   -49.5 / -36.0 /    met / -0.3 / -9.8 ps
                                     -34.1 ps
Setup, SS                            +39.3 ps           -41.0 ps (8 paths)
Slew over 320 ps                     4,474 pins         101 pins
IR drop, VDD / VSS                   1.313% / 3.989%    1.314% / 1.386%
==================================== ================== ==================

The remaining misses lay on nets that routing again had changed after the
ECO's repairs (slew, the loader-to-lane setup paths), and on one
output-capture scan path beside leaves that the ECO had split. Hence the
margins, the second pass and the larger drivers or group buffers of
section 2. The trial also showed that the ECO must not repair with the
test pins free at 1 ns: its repair_design chained 50 BUFx16f on
``scan_en``, which the flow now buffers in placement.

5. The rebuilt top
==================

The top was rebuilt from synthesis with these changes (commit 4f10297 for
the flow to the route stage, eco.tcl of commit a4a7a51 for the first ECO
pass; the second pass and the final stage ran by hand on the first pass's
database with eco.tcl of the following commit, whose only change, unique
names for new cells, does not alter the first pass). Stage times at 8
threads: placement 4.1 min, tree 9.6 min, global route 65.5 min (5,570
hold buffers), detailed route 17.2 min (0 violations), ECO passes about
25 min each (0 violations after each routing).

The flow now times the test pins against ``clk``. Its global-route report
reads -889.9 ps of setup and 2,872 failing endpoints, nearly all on the
``scan_en`` nets, which cross the die within a quarter of 1 ns; sign-off
holds the pins in the functional mode and times them at 10 ns in shift
mode. repair_timing spent its effort on those endpoints in the flow. The
ECO holds the pins at 0 as sign-off's functional mode does.

==================================== ===================== =====================
ECO, extracted, SS unless named      Pass 1 in             Pass 2 out
==================================== ===================== =====================
Worst setup                          -174.3 ps             -96.9 ps
Worst hold, both corners             -11.8 ps              +7.6 ps
Clock-pin slew, at most              182.8 ps (53 pins     68.3 ps (7 pins
                                     over 60 ps)           over 60 ps)
Port registers against the mean      -35.6 to +28.7 ps     -27.6 to +33.0 ps
Cells added                          15 group, 11 delay,   2 group, 5 delay,
                                     354 slew buffers      107 slew, 749 hold
==================================== ===================== =====================

The full sign-off run of this top (SIGNOFF FAIL, 25 checks pass) gave:

==================================== ========================================
Check                                Result
==================================== ========================================
Setup, func, SS / TT / FF            -125.6 / +10.2 / +90.3 ps
Hold, func, SS / TT / FF             +18.1 / +16.7 / +9.6 ps
Setup, shift, SS / TT / FF           +785.0 / +855.6 / +892.7 ps
Hold, shift, SS / TT / FF            +18.1 / +16.3 / -5.1 ps
Port skew, SS                        33.0 ps (at most 50)
Clock-pin slew, TT                   50.9 ps (at most 60)
Slew over 320 ps                     15 pins at SS, 2 at TT, 0 at FF
IR drop, VDD / VSS                   1.320% / 1.387% (at most 2.5%)
IR drop plus tile (own script)       1.658% / 1.716% (at most 3%)
DRC, LVS, routing, equiv, gatesim,   pass
crossings, mutants, levels, goals
Placed cells                         21,688
Power                                230.3 mW
==================================== ========================================

Its ``clocks`` and ``ir`` checks failed only because the pending rows of
record 008 no longer matched a miss; those rows are gone. A run of
clocks, ir, slack, electrical and record on the same databases with the
new pending list (its own output folder) passed clocks and ir and left
slack, electrical and record open.

The setup miss is new and comes from the gate split:

::

    1187 v in_valid (in), 400 ps after the mean arrival of 779 ps
    1384 v wire7234/Y (BUFx24_ASAP7_75t_L)
    1479 v wire7233/Y (BUFx16f_ASAP7_75t_L)   95.6 ps
    1570 v wire7232/Y (BUFx16f_ASAP7_75t_L)   90.7 ps
    1604 v u_input_capture/u_data_gate/u_icg/ENA
    1589 ^ u_input_capture/u_data_gate/u_icg/CLK, less 30 ps and 70 ps
           setup: slack -115.0 ps (ECO, pass 1)

The port ``in_valid`` sits at x = 251 um on the south edge, and the ten
gates lie from x = 33 to 489 um. A gate sees the clock about 190 ps before
the registers under it, and the enable has about 310 ps to reach the
farthest gate; its repeaters on the lower metals take 90 ps a stage, and
repair_timing could not rebuffer them (RSZ-0075). Gates placed at the
leaves, under the delay chains rather than above them, would give the
enable most of those 190 ps; that needs the tree stage again.

The hold miss in shift mode (scan_in[0] to lane 0's tile) lies on a path
that the functional mode, in which the ECO repairs hold, does not time.
The slew misses are on data nets that the second pass routed again after
repairing them.

Own checks on the rebuilt top:

==================================== ========================================
Check                                Result
==================================== ========================================
Flat timing, setup, SS               -141.0 ps (the clock-gate enables; lane
                                     0's coefficient inputs -13.8 ps)
Flat timing, hold, FF                -0.8 ps func, -7.5 ps shift, at tile
                                     inputs
Four-state reset, routed netlists    4STATE PASS
Scan shift, routed netlists          SCAN PASS (tile chain, 19 top chains)
SLVT share, top                      0.0% of 21,705 cells
==================================== ========================================

After the final stage, ``make top-bumps`` ran the floorplan stage again
(its inputs' record no longer matched; the cause was not traced), and a
``make top-picture`` that was stopped after 15 minutes had begun the
placement stage again. The results of section 5 and the picture come from
the databases written up to 07:30 (final stage) and were not touched; the
placement stage's record is gone, so the next ``make`` builds the top
again from placement. The hand-off and the picture were then made with
``make -o top-final``.
