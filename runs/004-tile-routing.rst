================================
004 Tile Routing at 17 Pairs
================================

1. Outline
==========

At 17 pairs the tile synthesizes to 24,951 cells and 3,109 um2. The width
was kept at 55.188 um, so the array of eight columns keeps its length, and
the height was cut to 105.84 um (384 rows of core). The placement then
holds 3,196 um2 in a 5,498 um2 core, 58%.

2. Clock tree
=============

The platform's clock wire model (51 ohm/um) made the tree builder balance
the twelve gated branches against wires that are routed at about 19 ohm/um
on M5. With ``set_wire_rc -clock -layer M5`` ahead of the tree, the
registers' arrivals at SS lie between -19 and +19 ps of the mean after the
tree, and the shadow registers are no longer the latest. After routing the
spread is -14 to +28 ps, the latest being the nine ungated valid and swap
flags.

The output hold window was closed by hand. ``repair_timing`` does not
buffer the net between a port buffer and its port, and stopped with
RSZ-0064 on ``res_data`` and ``scan_out``. The post-tree script now adds a
buffer ahead of each port buffer until the port has 3 ps of hold, and keeps
it from later removal. ``scan_out`` had no port buffer at all, because a tie
cell drove it during port buffering; the stitch script now adds one.

3. Result
=========

Detailed routing started after the gates on timing after the tree and on
global-route overflow, and ended with no violation. Sign-off figures from
the full run are given in the following table.

=============================== ==============
Figure                          Value
=============================== ==============
Setup slack, SS / TT / FF       +24.6 / +88.0 / +122.8 ps
Hold slack, SS / TT / FF        +25.8 / +15.1 / +4.4 ps
Port skew (worst)               28.4 ps
Mean clock arrival SS / TT / FF 252.8 / 183.3 / 144.0 ps
Clock slew at TT                26.1 ps
Global route overflow           0
Router violations               0
Placed cells                    25,144
Power (workload)                12.6 mW
IR drop                         0.34%
=============================== ==============

Both the worst setup (SS) and the worst hold (FF) are at ``res_data``, so
the output window of 60 to 250 ps leaves about 12 ps of FF delay to move.
Every check passed except record, because runs/signoff.csv has no row for
the tile yet.
