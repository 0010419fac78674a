===========================
006 Top Placement and Tree
===========================

1. Placement on the tile's views
================================

The top was synthesized and placed against the routed tile's views
(55.188 x 105.84 um). The die is 534.600 x 267.300 um (aspect 2.0000), with
8.316 um channels between columns, 10.26 um between rows, a 42.1 um south
strip and a 31.6 um east column. The die is set by its width, so the south
strip is mostly empty; a tile of the same area at about 50.6 x 115.3 um
would give a die about 10% smaller.

======================================== ======================
Figure                                   Value
======================================== ======================
Top cells after placement                12,550 (2,152.8 um2)
Setup at SS, placed                      WNS +36.2 ps, TNS 0
Hold at FF, placed, ideal clocks         -13.5 ps
======================================== ======================

2. Clock tree
=============

The SRAM's clock pin first sat on a long register leaf, 142 ps of wire
late, so hold on its write data read -188 ps at FF and hold repair stopped
at its buffer limit (RSZ-0060) after 5,771 buffers. The SRAM now has its own
buffer, tapped from the ungated net that leaves at least 20 ps of hold at
both corners:

::

    tap u_bridge_core/delaynet_38_clk  SRAM clock 687.6 ps, input hold fast -36.1 slow -12.1
    tap clknet_leaf_6_clk              SRAM clock 610.6 ps, input hold fast  12.6 slow  71.4
    tap delaynet_53_clk                SRAM clock 572.0 ps, input hold fast  32.7 slow 108.4

Each lane's window and broadcast gates and free registers were then
balanced to the tile's registers (tile clock pin plus 226.3 ps at SS and
132.5 ps at FF), which took the worst lane spread from 209.7 to 46.0 ps at
SS and from 126.2 to 24.8 ps at FF with 380 buffers. Scan chains are
stitched one clock-gate group at a time, which took scan-in hold misses from
705 to 2.

3. Result and what failed
=========================

The flow's own session ends with setup +11.7 ps at SS and hold met, after
7,089 hold buffers. A fresh session on the same database reads FF hold
-55.6 ps (540 endpoints), SS hold -54.6 ps and SS setup -73.3 ps on three
port endpoints. The lane balance makes the lane and tile registers late
(about 800 ps at SS), while the output capture's branch stays about 190 ps
earlier, so the mean clock arrival that the port budgets count from moves,
and port hold and setup fail. Sign-off's port-register rule (within 30 ps of
the mean) would fail for the same reason.

The next run balances the capture branches to the same target in the same
pass and checks the result in a fresh session. Routing of the top was not
started.
