=============================
Scilly-NLPC Integration Notes
=============================

1. Hand-off views
=================

The block is delivered as one hard macro, ``nlpc_top``, with the views listed
in the following table. ``make handoff`` rebuilds every view from this
repository and collects them in ``build/handoff`` with their SHA-256 sums.
The tile's views serve the macro's own top level and flat timing.

=========================== ==================================================
View                        Contents
=========================== ==================================================
GDS                         ``nlpc_top`` and ``nlpc_tile``
LEF                         abstracts of ``nlpc_top`` and ``nlpc_tile``
Liberty                     ``nlpc_tile`` at SS and FF, one corner a file
Netlists                    routed netlists of both levels
SPEF                        extracted parasitics of both levels
SDC                         ``constraints/nlpc_top.sdc``, modes ``func`` and
                            ``shift``
Pin order                   ``nlpc_top_pins.csv``, by edge and position, as
                            placed; ``doc/interface.rst``, section 1.1
Flat timing                 reports of the whole block at SS and FF
=========================== ==================================================

Figures that rest on the SRAM's typical-only timing view are estimates: the
kit's ``fakeram_256x128`` has one Liberty view, which is derated by 10% at
every corner.

2. Placement in the chip
========================

The macro abuts the framer and the pulse shaper along its south edge, where
``in_data`` and ``out_data`` leave in the neighbors' order (symbol index
ascending, x before y, I before Q, LSB first), each bus spread evenly over
the width of the tile array on its own layer. The AHB-Lite pins are on the
north edge above the east column, and the scan and test pins on the west
edge. The macro uses M1 to M7 for signals and M8 and M9 for power alone, so
the chip may route over it on layers above M9 only.

3. Clocks and resets
====================

``clk`` must reach the macro's clock pin with the chip's own insertion delay
balanced to the framer's and the pulse shaper's registers, because the port
budgets (400 ps input, 450 ps output) count from the mean clock arrival at
the macro's registers. ``hclk`` is asynchronous to ``clk``. Both clocks must
run during reset for the minimum lengths in the specification (section 5).

``rst_n`` may be asserted and released at any time. ``hresetn`` must be
released synchronously to ``hclk``, as AHB-Lite defines it. The framer words
at the first three ``clk`` edges after ``rst_n`` rises are ignored.

4. Power
========

The macro is fed from bumps over its area at a 50 um pitch for each rail,
landing on its M9 straps. Its static IR drop share is 2.5% from bump to tile
pin and 0.5% inside each tile. The SRAM is counted at 4 mW.

4.1 Workload power
------------------

The following table gives the power at each corner with the toggle activity
of the sustained workload run (``clk`` at 1 GHz, ``hclk`` at 400 MHz), and
the current on the block's one core supply VDD, returned on VSS (run record
014). The block's power is that of the top's own cells, 16 tiles and the
SRAM. The SRAM is taken at the specification's 4 mW at every corner, an
estimate, because the kit's model is a typical view alone. All three corners
use the routed parasitics of the kit's one nominal RC corner, so wire
capacitance and resistance do not follow the corner.

====== ====== =========== ======== ========= ====== ======== ========
Corner VDD    Temperature Tile     Top cells SRAM   Block    Current
====== ====== =========== ======== ========= ====== ======== ========
SS     0.63 V 100 C       10.51 mW 19.92 mW  4 mW   192.1 mW 305.0 mA
TT     0.70 V 25 C        12.64 mW 24.47 mW  4 mW   230.7 mW 329.5 mA
FF     0.77 V 0 C         16.82 mW 32.05 mW  4 mW   305.1 mW 396.3 mA
====== ====== =========== ======== ========= ====== ======== ========

The clock trees take about 15% of the block's power at each corner, 38% to
40% of the top's own cells and 12% to 13% of a tile's. Sign-off's power run
at TT gives 233.5 mW for the block, because it counts the SRAM's Liberty
power of 2.8 mW as well as the 4 mW.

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

7. Tile timing view
===================

In the hand-off run of the clean build (run record 014), ``make
check-tile-liberty`` timed the five worst func-mode paths each way between top
and tile registers both flat and with the tile's Liberty view. The view is
optimistic by up to 37.6 ps, except for setup out of the tiles, where it is
pessimistic. The following table gives the largest difference at each corner,
Liberty slack less flat slack, so a positive figure is optimistic.

======= ======= ================ ================
Corner  Check   Into the tiles   Out of the tiles
======= ======= ================ ================
SS      setup   +37.6 ps         -19.8 ps
SS      hold    +25.0 ps         +28.6 ps
FF      setup   +20.2 ps         -9.4 ps
FF      hold    +13.5 ps         +15.4 ps
======= ======= ================ ================
