=============================
Scilly-NLPC Integration Notes
=============================

1. Hand-off views
=================

The block is delivered as one hard macro, ``nlpc_top``, of 534.6 x 267.3 um
with the views listed in the following table. ``make handoff`` rebuilds
every view from this repository and collects them in ``build/handoff`` with
their SHA-256 sums. The tile's views serve the macro's own top level and flat
timing. The figures in these notes come from clean build 5 (run record
019, section 3.3), the signed-off layout of the RTL after release 1.1,
whose ``make signoff`` wrote the hand-off.

=========================================== ==================================================
View                                        Contents
=========================================== ==================================================
``nlpc_top.gds``, ``nlpc_tile.gds``         layout of both levels
``nlpc_top.lef``, ``nlpc_tile.lef``         abstracts, every routing layer obstructed
``nlpc_top.v``, ``nlpc_tile.v``             routed netlists
``nlpc_top.spef``, ``nlpc_tile.spef``       extracted parasitics, nominal RC
``nlpc_tile_slow.lib``, ``_fast.lib``       tile timing at SS and FF, one corner a file
                                            (section 8)
``nlpc_tile_*_against_flat.txt``            those views against flat timing
``nlpc_top_func_slow.sdc`` and three more   constraints of modes ``func`` and ``shift`` at SS
                                            and FF, every figure resolved (section 3.2)
``nlpc_top_clock_arrival.csv``              clock arrivals that those constraints rest on
``nlpc_top_pins.csv``                       one row a port bit (section 2.2)
``flat_timing/``                            flat timing of the whole block at SS and FF,
                                            setup and hold, both modes
=========================================== ==================================================

2. Placement in the chip
========================

2.1 Neighbors and layers
------------------------

The macro abuts the framer and the pulse shaper along its south edge, where
``in_data`` and ``out_data`` leave in the neighbors' order. The AHB-Lite pins
are on the north edge above the east column, and the scan and test pins on
the west edge. The macro routes signals on M1 to M7 and carries its power
grid on M8 and M9. Its abstract obstructs M1 to M9 over the whole core,
so the chip must not route over the macro below M9, and it connects the
supplies only through the bumps over the macro (section 4). The pins are
on M3 and M5 at the south and north edges and on M4 at the west edge.

2.2 Pin order
-------------

``nlpc_top_pins.csv`` lists every port bit with its direction, edge, layer
and position along the edge. ``in_data`` comes first and then ``out_data``,
each in index order, which is the neighbors' order (symbol index ascending,
x before y, I before Q, LSB first). The other ports follow by edge. The
floorplan check of the hand-off fails if either bus leaves that order from
west to east.

3. Clocks, timing and resets
============================

3.1 Clock insertion
-------------------

The port budgets count from the mean clock arrival at the macro's
registers, so the chip must balance the framer's and the pulse shaper's
registers against the insertion delays in the following table, measured on
the layout of clean build 5 (run record 019) from the clock pins. ``clk``
reaches the 16 tile clock pins through a spine of 15 fixed cells
(specification, section 6.1), and the top's own registers are balanced to
the tiles' registers behind them.

======== ======================= =======================
Clock    Mean arrival at SS      Mean arrival at FF
======== ======================= =======================
``clk``  412.8 ps                252.4 ps
``hclk`` 144.9 ps                83.3 ps
======== ======================= =======================

3.2 Port budgets
----------------

The budgets are given in the following table, in ps, against the mean clock
arrival of the clock named. The hold budgets are 0 ps for every input and
output. The constraint files of the hand-off hold the same budgets with the
clock arrival at one reference register added, so that they read with
propagated clocks in any timer. Each file is valid at its own corner only,
because the reference register's arrival differs between SS and FF.
``nlpc_top_clock_arrival.csv`` names each reference register with its
early and late arrival at each corner.

=========================================== ======= ===================
Ports                                       Clock   Setup budget
=========================================== ======= ===================
``in_data``, ``in_valid``, ``in_swap``      clk     400 ps input delay
``out_data``, ``out_valid``                 clk     450 ps output delay
AHB-Lite inputs                             hclk    1,100 ps input delay
AHB-Lite outputs                            hclk    1,100 ps output delay
``scan_in[17:0]``, ``scan_out[17:0]``       clk     a quarter period
``scan_in[18]``, ``scan_out[18]``           hclk    a quarter period
=========================================== ======= ===================

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded
with 5 fF. ``rst_n`` has 1 ns from the pin to its synchronizers, and the two
clocks are asynchronous to each other.

3.3 Resets
----------

The resets are given in the following table. Both clocks must run during
either reset.

=========== =============================== ==============================================
Reset       Minimum length                  Release
=========== =============================== ==============================================
``rst_n``   8 ``clk`` and 4 ``hclk``        any time; framer words at the first 3 ``clk``
            periods, 10 ns                  edges after it are ignored, the 4th is taken
                                            (the 5th after metastability)
``hresetn`` 16 ``hclk`` periods, 40 ns      synchronously to ``hclk``, as AHB-Lite defines
                                            it; an address phase at the first edge after
                                            release is taken
=========== =============================== ==============================================

4. Power
========

4.1 Supply and grid
-------------------

The macro has one core supply, VDD, returned on VSS. It is fed from bumps
over its area at a 50 um pitch for each rail, landing on its M9 straps, as
``signoff/nlpc_top.power.toml`` lists them. Static IR drop is shared as 2.5%
from bump to tile pin and 0.5% inside each tile. The signed-off layout
drops 1.317% on VDD and 1.390% on VSS at the top and 0.337% and 0.329% inside
a tile (clean build 5, run record 019).

4.2 Workload power
------------------

The following table gives the power at each corner with the toggle activity
of the sustained workload run (``clk`` at 1 GHz, ``hclk`` at 400 MHz), and
the current on VDD (clean build 5, run record 019). The block's power is that of the top's
own cells, 16 tiles and the SRAM. The SRAM is taken at the specification's
4 mW at every corner, an estimate, because the kit's model is a typical
view alone. All three corners use the routed parasitics of the kit's one
nominal RC corner, so wire capacitance and resistance do not follow the
corner.

====== ====== =========== ======== ========= ====== ======== ========
Corner VDD    Temperature Tile     Top cells SRAM   Block    Current
====== ====== =========== ======== ========= ====== ======== ========
SS     0.63 V 100 C       10.51 mW 16.15 mW  4 mW   188.4 mW 299.0 mA
TT     0.70 V 25 C        12.64 mW 19.77 mW  4 mW   226.0 mW 322.8 mA
FF     0.77 V 0 C         16.82 mW 25.88 mW  4 mW   299.0 mW 388.3 mA
====== ====== =========== ======== ========= ====== ======== ========

The clock trees take 14% to 15% of the block's power. Sign-off's power run
at TT gives 228.8 mW for the block, because it counts the SRAM's Liberty
power as well as the 4 mW.

5. Software
===========

A coefficient set is written as eight 32-bit words at 0x20·s, then loaded by
a write of s to LOAD. Software polls STATUS until ARMED is set and then
tells the framer to mark a word. A refused load (LOAD_REFUSED) is retried
once SWAP_PENDING is clear. The SRAM is not initialized at power-up, so
every set must be written before it is loaded.

6. Test
=======

In scan shift, ``test_mode`` and ``scan_en`` are both 1 and both clocks run
at 100 MHz. The 19 chains are listed in the following table. The ASAP7 scan
flip-flop has an inverting output, so a chain may invert the shifted data.

============ ============================================
Chain        Flip-flops
============ ============================================
0 to 15      tile of lane 0 to 15, one chain each
16, 17       the top's ``clk`` flip-flops
18           the top's ``hclk`` flip-flops
============ ============================================

7. The SRAM's view
==================

The kit's ``fakeram_256x128`` has one Liberty view, at the typical corner.
It is derated by 10% either way at every corner, so the timing of the
SRAM's own paths at SS and FF is an estimate. Its power is likewise taken
from the typical view (sign-off) or as the specification's 4 mW (section
4.2), and its layout is an abstract that carries pins and obstructions
alone.

8. Tile timing view
===================

The hand-off's tile views come from ``make tile-handoff-views`` and the
views that the macro's own flow and sign-off read from ``make tile-views``.
Since release 1.1 both are written the same way, one session a corner.
Their setup and hold values are measured with the tile's own 5% derates
and tabulated by the input transition, and each clock-to-output arc is
given twice, for the latest and the earliest nominal arrival, with
conditions that always hold so that a timer takes the later for setup and
the earlier for hold.

``make check-tile-liberty-handoff`` and ``make check-tile-liberty`` time the
five worst func-mode paths each way between top and tile registers both
flat and with each view. The following table gives the largest difference
at each corner on clean build 5 (run record 019), Liberty slack less flat
slack, so a positive figure is optimistic. The two checks gave the same
figures.

======= ======= ============= =============
Corner  Check   Into tiles    Out of tiles
======= ======= ============= =============
SS      setup   +3.6 ps       -1.6 ps
SS      hold    -1.8 ps       +3.5 ps
FF      setup   +1.8 ps       +2.7 ps
FF      hold    +1.9 ps       +1.6 ps
======= ======= ============= =============

The macro's sign-off therefore reads its slack across the tile boundary
from a view that is optimistic by at most 3.5 ps for hold and 3.6 ps for
setup. In release 1.0 the views that the flow and sign-off read came from
``write_timing_model`` alone, without the derates and with one arc from
the latest arrival, and were optimistic by up to 37.6 ps (run record 014).
Flat timing, which binds across the boundary, passes on clean build 5.

9. Not checked
==============

The following were not checked for the hand-off.

- Signal integrity and crosstalk delay, and electromigration (ASAP7's
  technology files give no current limits).
- Antenna rules, which the kit does not define.
- Timing at corners other than SS and FF, and with parasitics other than
  the nominal RC extraction.
- The SRAM's own timing and power at SS and FF (section 7).
- Power in shift mode, glitch power and the effect of IR drop on delay.
- Shift mode through the tile views (section 8 covers func mode).
