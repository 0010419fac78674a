=======================================================================
013 Top: Crossing Registers Set by Passes That Route Only Their Changes
=======================================================================

1. Cause read from run record 012
=================================

Run record 012 set the registers on paths across the tile boundary against
their tile partners inside the two full ECO passes, and every trial came
out 20 to 35 ps away from what the session had measured. Its record
suspected the full route of each pass, which takes every signal wire off,
clock nets included. This was measured on the signed-off top of run record
011, in OpenROAD sessions that read each database with its own extraction
and list, for every register clock pin, its arrival at SS and the cells and
nets of its clock path (probe scripts run in a scratch folder, not part of
the repository):

- Between the first and the second ECO pass (a full route), the 3,239
  registers whose clock path kept the same cells and nets moved by
  -19.5 to +29.1 ps (mean +6.7 ps, standard deviation 7.4 ps); 1,009 of
  them by more than 10 ps.
- A trial on the second pass's database that added 61 clock buffers
  (one before half the registers of each of 61 leaves), kept every other
  wire and guide, took the wires off the 568 nets that the change and its
  legalization touched, routed those globally (``global_route
  -start_incremental`` before the change, ``-end_incremental`` after it)
  and ran the detailed router: the router worked on the changed nets and
  rerouted 10 others, and ended with no violation in 7 minutes (8
  threads). The 3,721 registers whose clock path kept its cells and nets
  moved by -4.2 to +1.2 ps (standard deviation 0.5 ps).

So the full route is what moved the clocks; the estimate itself had
matched flat timing within 3 ps on a fixed routing (run record 012).

2. Change
=========

- ``flow/nlpc_top/eco.tcl`` has a second route mode,
  ``NLPC_ECO_ROUTE=incremental``, for the steps ``cross`` and ``hold``
  alone: the global router follows the netlist from the removal of the
  fill on, the changed nets (by the same signature of pins, places and
  cells as before) lose their wires, every net keeps its guides, access
  points are computed again for every pin (``pin_access``, as the full
  route does), the global router routes the changed nets, and the detailed
  router routes and repairs around them.
- In that mode the pass does not extract its input: the extractor orders
  the wires of every net in the database (all 25,934 routed nets of the
  signed-off top were re-encoded by ``extract_parasitics``, as run record
  011 found for the routing's patches), and the router, given those wires
  to keep, reached 351,790 violations a third of the way through its
  first iteration (first attempt, stopped). The pass reads instead the
  extraction that the pass before it wrote of its database, after writing
  it (``<input>_after.spef``), and stops if there is none.
- The crossing step (step 2b) now also treats leaves behind a chain that
  an earlier pass added: it swaps the chain's buffers, one at a time, for
  the delay or driver cell that leaves the leaf's crossing registers
  nearest their partners, within their setup room, in either direction.
  On the routed and extracted chain this reads the arrivals that the
  routed block will have, but for the swapped cells' pins.
- ``flow/nlpc_top/top.mk``: with ``NLPC_TOP_CROSS=1`` (now the default)
  the second ECO pass writes ``5_4_eco2.odb``, and three crossing passes
  (``cross1`` to ``cross3``, steps ``cross hold``, incremental route, hold
  repaired only under 10 ps, ``NLPC_TOP_CROSS_HOLD_MARGIN_PS``) write
  ``5_5_cross1.odb``, ``5_5_cross2.odb`` and ``5_route.odb``; the final
  stage then runs the crossing swaps of run record 012 as well. The first
  two ECO passes are those of run record 011, unchanged.

A second attempt, without ``pin_access`` in the incremental mode, stopped
in the detailed router's third iteration: an unchanged register's scan
input (``u_output_capture/out_data[592]$_DFF_P_/SI``) had no access point
(DRT-1231), though the database held one for it. With ``pin_access`` the
router starts from about 5,500 violations instead of 1,700 and clears them
in four to five iterations; the clock arrivals outside each pass's
changes still stay within 3.9 ps (section 3).

3. Run
======

From the signed-off second ECO pass of run record 011 (its ``5_route.odb``
copied as ``5_4_eco2.odb`` with its extraction), in a scratch work folder,
8 threads: ``make -o top-eco top-final NLPC_TOP_CROSS=1``.

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 14 14 14

   * - Pass
     - Changes
     - Worst distance (ps), before / expected
     - Router violations by iteration
     - Setup / hold after (ps, flow)
     - Time
   * - cross1
     - 5 late leaves' drivers swapped; 276 groups delayed by 313 buffers;
       5 hold buffers; 599 nets routed
     - 66.1 / 29.2
     - 5,491, 636, 313, 6, 0
     - +17.0 / +9.6
     - 15.0 min
   * - cross2
     - 9 groups by 9 buffers; 2 hold buffers; 22 nets
     - 29.9 / 29.9
     - 5,567, 754, 339, 2, 0
     - +29.6 / +9.7
     - 16.4 min
   * - cross3
     - 2 groups by 2 buffers; 4 nets
     - 29.7 / 29.7
     - 5,676, 700, 373, 15, 5, 0
     - +28.8 / +8.7
     - 18.7 min
   * - final (first)
     - 7 same-footprint swaps: 1 slew, 1 port skew, 5 crossing (the worst
       distance from 29.8 to 29.3 ps, none beyond 30 ps)
     - 29.8 / 29.3
     - no routing
     - +32.0 / +8.7
     - 5.0 min
   * - final (taken)
     - 11 swaps: 1 slew, 1 port skew, 9 crossing (section 4), the worst
       distance from 29.8 to 25.6 ps
     - 29.8 / 25.6
     - no routing
     - +32.0 / +8.7
     - 5.1 min

"Worst distance" is the crossing step's figure: a register's clock arrival
against the furthest end of its partners' windows, at the worse corner.
Each pass's "before" is read on the previous pass's routed and extracted
database, so it shows how far the routed result came from the last
expectation: 29.2 ps expected, 29.9 ps routed; 29.9 expected, 29.7 routed.
Registers whose clock path kept its cells and nets moved, at SS, by -3.8 to
+2.0 ps in the first pass (2,034 registers), -0.7 to +3.9 ps in the second
(4,165) and -2.2 to +2.6 ps in the third (4,236).

The second and third passes also chained groups that were already within
30 ps (nine groups at 12 to 24 ps, each moved by about 1 to 7 ps towards
the middle of its window): the step delays a group wherever a chain brings
its worst register at least 1 ps nearer, not only above the limit. Those
buffers cost nothing measurable here, but they are cells that a limit with
a margin would not add.

4. The final stage's swaps
==========================

The first final stage left the worst crossing register at 29.3 ps by the
step's measure, and sign-off passed on it (SIGNOFF PASS, 30 checks), but
flat timing found lane 12's reset register 30.8 ps after its tile partner
at SS (``u_coef.active_codes[89]``): the windows read 1.5 ps short there.
The final stage's crossing swaps had passed it over, since its leaf driver
also clocks another register that is not a crossing register, and the
stage swapped only buffers whose every clock pin is a crossing register's.
The rule now also admits a buffer that drives only register clock pins;
the other registers move with it, and the stage's closing setup and hold
check judges them. With that, lane 12's register went to 23.9 ps and flat
timing found lane 14's at 30.4 ps (28.7 ps by the windows): its leaf
driver also feeds a delay chain of the crossing step. The rule now admits
such chains too, the swap takes it to 22.4 ps, and the worst register by
the windows is at 25.6 ps, within the stage's 26 ps aim (30 ps less its
4 ps margin). The windows read up to 1.7 ps short of flat timing on these
three registers; the margin covers that.

5. Sign-off and own checks
==========================

The full sign-off run on the taken databases, in the scratch folder
(``signoff run signoff/nlpc_top.toml -D top_work=...``), ended in SIGNOFF
PASS: 30 checks pass; frozen, antenna, rebuilt and faults have nothing to
judge. The databases were then copied into the build folder, where the
recorded run (``--record``) ended in SIGNOFF PASS as well: 29 checks
pass, and frozen, antenna, rebuilt, faults and record have nothing to
judge (record: its 18 figures were written to ``runs/signoff.csv``).

==================================== ========================================
Check                                Result
==================================== ========================================
Setup, func, SS / TT / FF            +32.0 / +166.7 / +240.4 ps
Setup, shift, SS / TT / FF           +788.7 / +857.9 / +891.5 ps
Hold, func and shift, SS / TT / FF   +25.2 / +17.5 / +8.7 ps
Port skew of clk, SS / TT / FF       40.3 / 32.4 / 28.9 ps (at most 50)
Clock-pin slew, TT                   36.7 ps (at most 60)
Slew, SS / TT / FF                   309.3 / 274.1 / 258.4 ps at most
                                     (at most 320)
IR drop, VDD / VSS                   1.323% / 1.395% (at most 2.5%)
DRC, routing, LVS                    0 of 258 rules; 0 opens of 26,268
                                     signal nets, 0 shorts; 0 of 26,270
                                     nets open, every well tapped
Cells                                25,525 placed (run record 011:
                                     25,194); 9,472 synthesized
==================================== ========================================

The project's own checks on the same databases:

- Flat timing (``make flat-timing``, top and 16 tiles, netlists and
  parasitics of both levels): setup +27.3 ps at SS and hold +7.8 ps at FF
  in both modes; crossing pairs at most 27.2 ps apart at SS (lane 15's
  reset register against ``u_coef.active_codes[89]``, mean -5.2 ps over
  7,760 pairs out of the top) and 24.8 ps at FF; the 640 pairs back into
  the output capture at most 20.0 ps (SS) and 14.2 ps (FF). PASS. The
  first final database of section 3 had failed it at 30.8 ps, the second
  at 30.4 ps (section 4).
- SLVT share (``scripts/slvt_share.py``): 10 of 25,542 cells, 0.0%.
- IR drop, top plus tile (``make check-ir-sum``): VDD 1.323% + 0.337%
  = 1.661%, VSS 1.395% + 0.329% = 1.724% (at most 3%). PASS.
- Scan shift through every chain of the top, with the tile's netlist
  under it (``TOP_ODB=... scripts/scan_shift.sh top``): SCAN PASS, all 19 chains
  (95 to 2,190 stages), 0 wrong bits, in 89 minutes. The tile's own
  chain, whose netlist is unchanged, was not shifted again (run record
  011).
- The four-state reset simulation runs on the synthesized netlists, which
  these passes do not change; it was not run again.

6. The committed flow, run again
================================

The three crossing passes and the final stage of commit b827a95 (flow as
of ff45cba) were run again in an empty scratch work folder from the same
second ECO pass (``make -o top-eco top-final``, 8 threads). The databases
of all three passes (``5_5_cross1.odb``, ``5_5_cross2.odb``,
``5_route.odb``) and the final ``6_final.odb``, DEF and netlist are byte
for byte those signed off above; the extraction differs only in its date
line and the GDS only in the date fields of its 175 library and structure
records. So the passes, though they route incrementally, repeat exactly at
a fixed thread count, and the signed-off layout comes from the committed
flow.

7. Result
=========

The top is signed off with its registers on paths across the tile
boundary within 30 ps of their tile partners at both corners, which no
earlier layout met (64.3 ps in run record 011, 49.4 ps at best in run
record 012), and with more setup (+32.0 against +16.3 ps at SS) and more
port-skew room (40.3 against 46.1 ps) than run record 011; hold at FF fell
from +13.9 to +8.7 ps at the top (flat timing: from +5.9 to +7.8 ps), and
the slew at TT and FF rose, within the limit. The crossing passes are now
the flow's default (``NLPC_TOP_CROSS=1``). What made them work is that
each pass routes only what it changes: the registers whose clock paths a
pass leaves alone stay within 3.9 ps of where the pass measured them.
