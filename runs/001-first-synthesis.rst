=====================================
001 First Synthesis and the Pair Count
=====================================

1. Run
======

The tile was synthesized at the planned 20 pairs with the flow's settings
(LVT, empty adder map, ``-noabc``), and again at 16 and 24 pairs with only
``NUM_PAIRS`` changed in a run-time copy of the package.

====== ============= ============
Pairs  Cells         Area (um2)
====== ============= ============
16     23,367        2,919
20     28,939        3,598
24     34,073        4,234
====== ============= ============

The count grows by 1,338 cells a pair over an offset of about 2,180. At 20
pairs the tile placed at 27,934 cells and reached 28,975 after the clock tree
(run 003), so the flow adds about 1% to the synthesized count. The top's own
logic placed at 12,128 cells.

2. Decision
===========

The planned total is about 413,000 placed cells. The estimates per pair count
are given in the following table (16 tiles at 1.01 times the synthesized
count, plus 12,500 for the top).

====== ===============
Pairs  Total estimate
====== ===============
16     390,000
17     415,000
18     437,000
20     480,000
====== ===============

``NUM_PAIRS`` is set to 17, which comes nearest the planned size. The first 13
table entries already read every window offset, and four beats still carry a
set (106 bits), so the pipeline, the latency and the throughput are
unchanged. The tile is then about 25,000 cells, as planned.
