===========================
002 Tile Outline and Adders
===========================

1. Outline
==========

The first placement at the plan's 52.164 x 115.02 um filled 65% of the core
(3,683 um2 of cells after repair). The outline was recomputed for 58% at the
same aspect: 3,683 / 0.58 = 6,350 um2 of core, a 55.188 x 122.04 um die with
a 53.028 x 119.88 um core. The placement after that reads 58.1%.

2. Adder map
============

A trial with the platform's adder map gave a smaller tile (21,798 cells,
2,687 um2) but placed at WNS -94 ps and TNS -2,487 ps, with the worst path a
chain of half adders in stage 8 from the active scale to ``res_data``. With
the adder map empty and ``-noabc`` the same RTL placed at +30.5 ps, so the
flow keeps that setting.

======================= ========== ========= ========
Setting                 Cells      WNS (ps)  TNS (ps)
======================= ========== ========= ========
Stock adder map         21,798     -94       -2,487
Empty map, ``-noabc``   27,934     +30.5     0
======================= ========== ========= ========

3. Clock tree
=============

After the clock tree at 20 pairs the sign-off style one-corner view reads
+12.4 ps setup and +2.9 ps hold at SS, +1.2 ps hold at FF, with a mean clock
arrival of 291 ps at SS and 171 ps at FF. The output hold window (60 to
250 ps after the mean arrival) is narrow, and the input registers spread from
23 ps early to 39 ps late against the mean, the latest being the shadow
registers behind their clock gates. Both are watched at routing.
