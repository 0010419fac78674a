=========================================================
011 Top: Threshold-Voltage Swaps for the Last Two Misses
=========================================================

1. Causes read from run record 010
==================================

Run record 010 left the top with two misses at SS, both read from sign-off's
timing of the routed databases in an OpenROAD session on the same
extraction (``6_final.spef``):

- Port skew, 53.7 ps (limit 50 ps): the input capture's ``swap`` and
  ``marker_dropped`` registers hang on the leaf
  ``clknet_4_11__leaf_clk_regs``, where an earlier pass had put two delay
  buffers (``clock_delay_162`` and ``clock_delay_310``, BUFx4, 40 and
  41 ps at SS) while the leaf ran early, and the slew step of the second
  pass then added the group buffer ``eco_clock_group_6`` (BUFx16f, 29 ps).
  The leaf's five registers lag the mean clock arrival by 52.8 to 53.7 ps
  at SS and 37.0 ps at FF; the earliest port registers (the output
  capture's ``out_data``) lead it by 46.1 ps.
- Slew, one pin: ``place4694/A``, 324.9 ps against the cells' Liberty limit
  of 320 ps, at the end of an 83 um net that the output capture's
  ``_0969_`` (INVx1, RVT) drives.

Any further ECO pass routes every net again and moves setup, hold and slew
by up to about 30 ps (run record 010), which is more than either miss.

2. Change (``flow/nlpc_top/vt.tcl``)
====================================

The final stage now swaps cells for the same cell of a faster threshold
voltage (RVT to LVT, LVT to SLVT) on the filled database. The flavors of an
ASAP7 cell share outline and pins, so no cell or wire moves, and the
parasitics stay those of the routed block. The stage:

- reads the parasitics that the second ECO pass extracted from these same
  wires (``5_route_after.spef``);
- swaps the driver of every pin over 310 ps of slew at SS (320 ps less a
  10 ps margin);
- for each port register of ``clk`` that lags the mean clock arrival by
  more than 40 ps (50 ps less 10) at SS or FF, swaps the clock buffers above
  it, nearest first, one at a time, skipping any buffer with a port
  register under it that leads the mean, and taking a swap back if a port
  register under it would then lead by more than 40 ps;
- stops with an error if setup or hold (functional, and both modes as the
  ECO's hold step times them) is negative afterwards, or if any cell moved
  or was added, and lists its swaps in ``6_1_vt_swaps.txt``.

The top's earlier stages place LVT and RVT only; the final stage, and the
hand-off and picture targets that read its database, load SLVT as well
(``NLPC_TOP_FINAL_MAKE`` in ``flow/nlpc_top/top.mk``), and the stage adds
the SLVT abstract to the database before swapping.

A first run extracted the block in the stage itself. Its timing was the
same, but extraction rewrites the wires it reads: the database written after
it had lost the routing's patches (the final DEF held 3 ``RECT`` patches
where the previous one held 34,063). That run was not signed off; the stage
reads the ECO's extraction instead, and the final DEF again holds 34,063
patches.

The stage ran alone (``make -o top-eco top-final``, 6.7 minutes) on the
second ECO pass's database of run record 010. Its log:

==================================== ================== ==================
Step                                 Before             After
==================================== ================== ==================
Slew over 310 ps, SS                 1 pin (324.9 ps)   none
Port registers against the mean, SS  -46.1 to +53.7 ps  -46.1 to +39.7 ps
Port registers against the mean, FF  -16.0 to +37.0 ps  -16.0 to +32.6 ps
Worst setup / hold, functional       +16.3 / +13.9 ps   +16.3 / +13.9 ps
Worst hold, both modes               n/a                +13.9 ps
==================================== ================== ==================

Swaps: ``u_output_capture/_0969_`` INVx1 RVT to LVT (slew);
``eco_clock_group_6`` BUFx16f LVT to SLVT and ``clock_delay_310_clock_delay_162_net``
BUFx4 LVT to SLVT (port skew). No cell moved.

3. Stage stamps
===============

``flow/common/stage.py`` now leaves ``NLPC_TOP_CORES`` out of a stage's
inputs: it is the make variable behind ``NUM_CORES``, which is counted. In
this work folder the stamps of the place, tree, global-route and route
stages were written with that variable and the place stamp is missing (a
place run begun after the synthesis and floorplan stages ran again was
stopped), so a plain ``make top-final`` here would run the top again from
placement. The final stage was therefore run with ``-o top-eco``; the
databases before it are those of run record 010.

4. Sign-off
===========

The full sign-off run on these databases (commit 9a3e539's flow, with the
pending rows of port skew, slew and record taken out, and ``--record``)
ended in SIGNOFF PASS: 29 checks pass, and frozen, antenna, rebuilt,
faults and record have nothing to judge (record: its 18 figures were
written to ``runs/signoff.csv``). A run of slack, clocks and electrical
alone, in its own output folder, had passed before it.

==================================== ========================================
Check                                Result
==================================== ========================================
Setup, func, SS / TT / FF            +16.3 / +172.1 / +245.0 ps
Setup, shift, SS / TT / FF           +788.1 / +857.5 / +891.8 ps
Hold, func and shift, SS / TT / FF   +30.8 / +23.4 / +13.9 ps
Port skew of clk, SS / TT / FF       46.1 ps (the output capture's
                                     ``out_data[586]``, ahead of the mean) /
                                     35.6 / 32.6 ps; at most 50
Clock-pin slew, TT                   35.2 ps (at most 60)
Slew, SS / TT / FF                   309.7 / 228.9 / 188.7 ps at most
                                     (``u_output_capture/place6334/A``);
                                     at most 320
IR drop, VDD / VSS                   1.323% / 1.393% (at most 2.5%)
DRC, LVS                             0 violations of 258 rules; 0 shorts,
                                     0 of 25,939 nets open, every well
                                     tapped
Routing                              0 router violations, nothing above M7
                                     (signals) or M9 (supplies)
Power                                232.8 mW (workload, TT)
Size                                 9,312 cells by sign-off's count
                                     (buffers and ties aside)
==================================== ========================================

Own checks on these databases:

==================================== ========================================
Check                                Result
==================================== ========================================
Flat timing, func, SS / FF           setup +16.3 ps, hold +25.9 / +5.9 ps;
                                     crossing skew 64.3 / 48.1 ps (at most
                                     30, not met; section 6)
Flat timing, shift, SS / FF          setup +788.1 ps, hold +25.9 / +5.9 ps;
                                     crossing skew 64.3 / 48.1 ps
IR drop plus tile                    VDD 1.660%, VSS 1.722% (at most 3%)
Four-state reset, routed netlists    4STATE PASS
SLVT share, top                      0.0% (2 of 25,211 cells)
Scan shift, routed netlists          SCAN PASS: the tile chain, and the
                                     19 top chains (16 through the tiles,
                                     1,530 stages each; 1,946, 2,190 and
                                     95 of the top's own), 0 wrong bits;
                                     77 minutes of Icarus beside
                                     other runs
==================================== ========================================

5. Margins left
===============

The swaps close the misses without margin to spare elsewhere: the earliest
port registers lead the mean by 46.1 ps at SS (3.9 ps inside the limit),
the worst slew is 309.7 ps (10.3 ps inside), and setup at SS is +16.3 ps.
Any later ECO pass that routes the block again can move each of these by
more than its margin (run record 010).

6. Clock skew across the tile boundary
======================================

The specification balances the top's tree to the routed tile's insertion
delay so that top registers on the crossing paths and tile registers agree
within 30 ps. Nothing had measured that figure, so the flat timing
(``scripts/flat_timing.tcl``) now does, in each of its sessions: every
register that a path across the tile boundary ends on is paired with the
register that starts its worst setup path, and the skew is the capture
register's clock arrival less the launch register's (each the mean of early
and late arrival at that corner); clock-gate enables (112 into the tiles)
are left out. A pair over ``FLAT_CROSS_SKEW_PS`` (30 ps) fails the run. On
the databases of this record, the first time it ran:

=========================== =============== ===============
Pairs (func)                SS              FF
=========================== =============== ===============
Top to tile, 7,760          -39.2 to +64.3  -26.2 to +48.1
                            ps, mean +6.6   ps, mean +7.3
Tile to top, 640            -58.1 to +19.6  -27.5 to +11.7
                            ps, mean -10.1  ps, mean -8.3
=========================== =============== ===============

So the tree is balanced to the tile on average (means within 10.1 ps), but
single pairs are up to 64.3 ps apart, and the target is not met; the flat
timing now fails on it (``make flat-timing`` exits non-zero), while setup
and hold across the boundary are met (top to tile: +142.2 ps setup at SS,
+5.9 ps hold at FF; tile to top: +491.2 ps and +9.8 ps). What sets the
spread, as read from the pairs and sign-off's clock arrivals:

- inside the tile, registers see the clock from 238.7 to 281.2 ps at SS
  (42.5 ps, sign-off of the tile); the latest are the coefficient shadow
  registers behind the tile's clock gates, which the worst pair reaches
  from lane 3's ``coef_data[22]`` (+64.3 ps);
- at the top, the port registers lie from -46.1 to +39.7 ps of the mean;
  the output capture's registers are the earliest, and take the worst
  pair from lane 15's ``res_data[1]`` (-58.1 ps);
- a lane's ``rst_n`` register feeds every register of its tile, so its
  pairs span the tile's whole spread (-39.2 ps to the earliest).

By group of the top's registers (func, SS; a one-off session of the same
script that also listed every pair, not committed):

==================================== ======= ================== =========
Top registers (way)                  Pairs   Skew, min / mean / Over 30
                                             max (ps)           ps
==================================== ======= ================== =========
Lanes' ``coef_data`` (to the tile)   1,696   -13.6 / +26.4 /    684
                                             +64.3
Lanes' ``rst_n`` (to the tile)       1,831   -39.2 / -13.5 /    326
                                             +62.2
Lanes' ``win_data`` (to the tile)    4,224   -26.6 / +7.4 /     19
                                             +42.0
Lanes' ``win_valid``, ``win_swap``   9       -17.7 / up to      2
                                             +19.9 / +61.1
Output capture ``out_data`` (from    640     -58.1 / -10.1 /    42
the tile)                                    +19.6
==================================== ======= ================== =========

The coefficient registers run about 26 ps ahead of their tile partners on
average, which a later leaf for them would mostly take up; a lane's
``rst_n`` register pairs with its tile's every register, so it can do no
better than half the tile's own spread (about 21 ps) either way.

Threshold-voltage swaps cannot close this: a swap on one clock buffer moved
its registers by 5.9 and 8.1 ps at SS in section 2, and the worst pairs need
28 to 34 ps. It needs
the tree stage to set the arrival of each group of crossing registers
against its partners in the tile (the coefficient registers later, the
output capture later) and the route and ECO stages again; no such attempt
has been made, and the target stays open in ``signoff/pending``.

7. Rebuild from an empty folder
===============================

The top was built again from synthesis with ``make top-final`` in an empty
work folder outside the build tree (``NLPC_TOP_WORK``), on the tile's views
of the build folder, 8 threads, while the checks above ran beside it.
Stage times: synthesis 0.7, floorplan 1.1, placement 7.5, tree 12.2, global
route 62.9, route 14.9, ECO passes 22.9 and 15.7, final 4.4 minutes (about
2.4 hours). Its final DEF and netlist are byte for byte those of the
signed-off top, and its extraction differs only in the SPEF's date line; the
databases of placement and the tree, and the detailed route's, are
identical files too. So the committed flow gives the signed-off layout from
an empty folder, whatever the stale stamps of section 3.
