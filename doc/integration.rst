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
