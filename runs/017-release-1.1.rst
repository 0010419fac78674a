==============================================================
017 Release 1.1: Crossing Targets and the Clean Sign-off Build
==============================================================

1. Crossing registers against the middle of their partners
==========================================================

Builds A and B (run record 016, sections 7 and 8) missed the crossing skew
of 30 ps at SS (48.6 and 35.1 ps). A dump of every register pair across
the tile boundary from build B's flat timing at SS (2,344 top registers)
showed each top register on such a pair between 13 and 29 ps after the
middle of its tile partners' arrivals, and none before it:

::

    rst_n  lane 5   top 441.6 ps   partners 406.5 to 440.9 ps   35.1 ps from the earliest
    rst_n  lane 9   top 440.5 ps   partners 408.0 to 442.4 ps   32.5
    rst_n  lane 7   top 440.1 ps   partners 409.0 to 443.4 ps   31.1
    out_data[212]   top 436.5 ps   partner  407.3 ps            29.2

The balance step delayed every leaf to the latest tile's mean insertion
(pin plus 242.0 ps at SS). A lane's partners lie up to 12 ps earlier than
that from tile to tile, and inside a tile they spread around the mean:
``rst_n`` reaches 115 registers from 235.8 to 270.1 ps after the tile's
clock pin, ``res_data`` comes from registers at 237.3 ps. So a crossing
register set to the latest tile's mean sits late against its own
partners, and the ECO's crossing step can only delay a register or speed
up a leaf driver that drives registers alone.

Change (``flow/nlpc_top/clock.tcl``, commit eaf45bb): a leaf that holds
crossing registers is balanced to the middle of the widest reach of its
registers' partner windows at each corner (the tile view's window of each
port, moved by the arrival at that tile's clock pin, as the ECO's
crossing step reads them, ``flow/nlpc_top/cross.tcl``); other leaves keep
the latest tile as their target. 393 of 488 groups hold crossing
registers.

Trial E ran synthesis to global route with this change on build B's flow
otherwise (4 threads). Its clock-tree database and build B's were read in
one script each at both corners on placement parasitics, with each
crossing register's distance to the far end of its partner window:

======================================== ===================== =====================
After the clock stage                    Build B               Trial E
======================================== ===================== =====================
Crossing registers                       3,376                 3,376
Worst distance to a partner, SS or FF    43.7 ps               35.2 ps
Registers beyond 30 ps                   216                   94
Registers beyond 20 ps                   1,640                 670
Offset from the window middle, SS        -29.0 / +16.2 / +42.9 -27.7 / +3.6 / +34.4
(least / median / most)
Offset from the window middle, FF        -25.5 / +4.0 / +25.2  -25.1 / -3.7 / +18.6
Balance buffers                          741                   801
Groups after balance, SS: mean, spread   435.3, 36.4 ps        426.3, 55.9 ps
Hold buffers at global route             498                   512
Global route overflow                    0                     0
======================================== ===================== =====================

The registers that remain late are window-data registers of lane 8
(+31.2 ps at SS), whose tile is the latest; the early ones are left to the
ECO's crossing step, which delays them with its own cells. The spread of
all groups grew, since the crossing leaves now aim at up to 17 ps below
the latest tile, and the mean fell by 9 ps. The trial was not routed; the
clean build of section 4 is the first routed top with the change.

The balance buffers of both clock-tree databases, each classed by the
registers below it (a script that walks each buffer's clock fan-out to the
registers and looks them up among the 3,440 registers on paths across the
tile boundary and the 992 on port paths, found from the netlist alone):

======================================== ===================== =====================
Balance buffers above                    Build B               Trial E
======================================== ===================== =====================
at least one crossing register           616                   667
port registers, no crossing register     56                    65
neither                                  69                    69
======================================== ===================== =====================

So 732 of trial E's 801 balance buffers set a group against its tile
partners or keep a port register near the mean, as the specification's
crossing skew and port skew require. The 69 others delay top registers
that have neither kind of path; they keep top-to-top paths on one edge
with the rest, and taking them out was not tried.

2. Slew at the output capture
=============================

Build B's worst slew was 319.8 ps at SS against the 320 ps limit, at the
port inverter of ``out_data[559]``, 89 um south of its capture register.
The final stage's swaps could not help: scan flops are in the flow's list
of cells it may not choose (``SDF*``), and the swap step asked the same
list. The step now lets a placed scan flop take its own faster flavor
(commit eaf45bb). Run on a copy of build B's filled database, it swapped
two capture registers (``out_data[559]`` and ``out_data[546]``) from
SDFHx1 LVT to SLVT and left no pin over 310 ps; setup and hold stayed at
+31.3 and +10.6 ps.

3. Framer inputs' hold, read again
==================================

The framer's inputs (``in_data``, ``in_valid``, ``in_swap``) took 1,621 hold
buffers in build A and 260 hold cells in build B, and the hold report's
spread (capture clock less the budget's reference) did not fall with the
shorter insertion. The worst hold paths at FF of release 1.0's clean
build and build B, read in one session each on their final databases and
parasitics with the project's constraints:

============================================= ===================== =====================
FF, worst ``in_data`` hold path               Release 1.0           Build B
============================================= ===================== =====================
Budget reference (``at_mean_arrival``), early 421.3 ps              231.8 ps
Capture register's clock, late                476.5 ps              287.3 ps
Gap                                           55.2 ps               55.5 ps
of it: 5% derates on both paths               44.9 ps               25.9 ps
of it: capture after reference (nominal)      10.3 ps               29.6 ps
Common path credited (reconvergence)          0.0 ps                0.0 ps
Slack after hold cells                        +28.9 ps              +10.9 ps
============================================= ===================== =====================

The input delay's ``-min 0`` is counted from the reference register's
early arrival, and the capture register is checked at its late arrival.
The two clock paths part at the root in both builds, so no common path is
credited. The shorter insertion took 19 ps off the derates' share, as the
plan expected, but the input capture's registers now sit 29.6 ps (nominal)
after the reference register against 10.3 ps before: the balance sets
them against the latest tile (257.4 ps at FF), the mean of all registers,
to which the budget refers, lies 8 to 14 ps under it, and the ECO's leaf
gates and delay cells on the capture leaves add the rest. The input
budgets of the specification stay as they are. What would take the hold
need down is a capture leaf balanced to the mean rather than to the tiles;
it was not tried.

4. Release build
================

To be written from the clean build of commit eaf45bb.
