=======================================
Scilly-NLPC Nonlinearity Precompensator
=======================================

1. Overview
===========

Scilly-NLPC precompensates fiber nonlinearity for one 16-symbol quarter of a
64 GBd DP-16QAM transmitter word. Each cycle of the 1.0 GHz core clock it takes
32 symbols of both polarizations (its own 16 and eight neighbors on each side)
and returns 16 corrected symbols, one word per cycle, with no bubbles and a
constant latency of 9 cycles. The block is an ASAP7 hard macro with two
physical levels: ``nlpc_tile``, hardened once and placed 16 times (one per
output lane), and ``nlpc_top``, which holds the input capture, the window
network, the AHB-Lite slave and its clock crossing, the coefficient store with
its loader, and the output capture.

Ports, registers and the outcome of every conflict are specified in the
interface document (*Scilly-NLPC Interface*). This document specifies the
function, the pipeline, the coefficient sets, resets, clocks, test and the
floorplan.

The RTL is frozen at commit 65a1e1a, the last change to ``rtl/``, which
ends the armed state at the edge that accepts a marker. A later change
needs a reason from a report, a review finding or a failing test, named in
its commit.

2. Function
===========

2.1 Symbols
-----------

Each symbol carries four components (xI, xQ, yI, yQ). Each component is a
2-bit Gray code of a level, as given in the following table.

====== =====
Code   Level
====== =====
``00`` -3
``01`` -1
``11`` +1
``10`` +3
====== =====

Input symbol j (0 to 31) of a word holds xI in bits 1:0, xQ in bits 3:2, yI in
bits 5:4 and yQ in bits 7:6. Lane k (0 to 15) corrects input symbol k+8 from
its window, input symbols k to k+16. Window offset d (-8 to +8) of lane k is
input symbol k+8+d. Below, x(d) and y(d) are the complex symbols of both
polarizations at offset d, with the levels as real and imaginary parts.

2.2 Perturbation sum
--------------------

For each retained pair p with offsets (m, n) the shared factor

    S = x(m)·conj(x(m+n)) + y(m)·conj(y(m+n))

gives the x triplet Tx = x(n)·S and the y triplet Ty = y(n)·S. With the pair's
complex coefficient C = cr + j·ci, the lane forms the exact sums

    Σx = Σ_p C_p·Tx_p        Σy = Σ_p C_p·Ty_p

over the first ``NUM_PAIRS`` entries of the pair table (section 2.4).
Tx equals x(m)x(n)conj(x(m+n)) + y(m)x(n)conj(y(m+n)), and Ty mirrors it with
x and y exchanged, so one factor serves both outputs exactly.

Bounds on the magnitudes, which fix the widths, are given in the following
table. They are products of the component bounds, so they are not all
reached (an S component and its partner cannot both be 36).

========================== ============= =====================
Quantity                   Bound         Width (signed, bits)
========================== ============= =====================
Product of two levels      9             5
S, each component          36            7
Triplet, each component    216           9
Applied term, C·T          1,728         12
Sum of 28 pairs            48,384        17
Sum plus rounding constant 64,768        17
========================== ============= =====================

2.3 Round, subtract and saturate
--------------------------------

Each of the four real sums (Re Σx, Im Σx, Re Σy, Im Σy) is shifted right by
the active set's 4-bit scale s, rounded to nearest with ties toward plus
infinity:

    r = floor((Σ + h) / 2^s),   h = 2^(s-1) for s > 0, h = 0 for s = 0

The result component is 64 times the lane's own level at offset 0 minus r,
saturated to a signed 10-bit value (-512 to +511). For example, Σ = -12 at
s = 3 is -1.5, a tie, and rounds to r = floor(-8/8) = -1, so with level +1
the result is 65. Every sum is a multiple of 4, because each product of two
levels is odd and S adds four of them, so scales 1 and 2 never round and ties
occur from scale 3 on.

2.4 Retained pairs
------------------

The pair table is ranked. ``NUM_PAIRS`` (package ``nlpc_pkg``) takes the first
entries, and may be set from 14 to 28 without a change of throughput. The
first 13 entries read every window offset from -8 to +8 (as m, n or m+n), so
no part of the window is unused at any permitted size. Every entry has
``|m|``, ``|n|`` and ``|m+n|`` at most 8. ``NUM_PAIRS`` is 17 (section 8).

==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
Rank 1    2    3    4    5    6    7    8    9    10   11   12   13   14
==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
m    1    -1   1    2    -2   3    -3   4    -4   4    -4   4    -4   2
n    1    -1   -1   1    -1   2    -2   2    -2   3    -3   4    -4   -1
==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
Rank 15   16   17   18   19   20   21   22   23   24   25   26   27   28
==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
m    -2   2    -2   3    -3   3    -3   3    -3   5    -5   5    -5   6
n    1    2    -2   1    -1   -1   1    3    -3   1    -1   3    -3   2
==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

2.5 Coefficient code
--------------------

Each coefficient component (cr, ci) is a 3-bit sign-magnitude code, so that
applying it takes only a shift and a negation.

======= ===== ======= =====
Code    Value Code    Value
======= ===== ======= =====
``000`` 0     ``100`` 0
``001`` +1    ``101`` -1
``010`` +2    ``110`` -2
``011`` +4    ``111`` -4
======= ===== ======= =====

3. Coefficient sets
===================

3.1 Set layout
--------------

The coefficient store holds 128 sets, one per span configuration. Set s (0 to
127) occupies SRAM words 2s and 2s+1, which form the 256-bit set vector V,
with word 2s in V[127:0] and word 2s+1 in V[255:128]. The fields of V are
listed in the following table. Reserved bits are stored and read back but
never used.

================== ==============================================
Bits of V          Field
================== ==============================================
3:0                scale s
6p+6:6p+4          cr of pair p (rank p+1, p from 0)
6p+9:6p+7          ci of pair p
255:4+6·NUM_PAIRS  reserved
================== ==============================================

With 17 pairs a set uses 106 bits, and with 28 pairs 172 bits.

3.2 Load, arm and swap
----------------------

Software writes sets through the AHB-Lite slave and names one in the
``LOAD`` register. The loader reads the set's two words, registering each read
word in the cycle after its read, and broadcasts the used bits of V in
``COEF_BEATS`` beats of 32 bits (beat b carries V[32b+31:32b]) to the shadow
registers of every tile. Four beats are used at 17 pairs, six at 28. Each
beat is registered once beside each tile before it is written. The set becomes
armed once the last beat is in every tile's shadow registers.

A framer word with ``in_valid`` and ``in_swap`` both high is a marker. A
marker sampled while a set is armed is accepted. It disarms the set and
carries a swap flag down the pipeline. Each tile copies the shadow
coefficients to its active coefficients at the edge where the marked word
enters stage 4, and the shadow scale to its active scale at the edge where
the word enters stage 7. The marked word is therefore the first to use the new
coefficients and the new scale, and every earlier word is finished with the
old ones. A marker sampled while no set is armed is dropped. Its word is
processed as an ordinary word, and the drop is counted in ``DROP_COUNT`` and
flagged in ``FLAGS``.

An accepted swap is in flight from its acceptance until it enters stage 7
(stages 1 to 6). A load request during that time is refused and flagged. A
request while a set is armed disarms it and loads the new set. A request
while a load is running abandons it and starts the new set. When a marker is
accepted at the same clock edge at which a load request takes effect, the
marker wins and the request is refused. The interface document lists every
such case.

After a core reset the active set is all zero with scale 0, so every result
equals 64 times its level, and no set is armed.

4. Pipeline and latency
=======================

The pipeline has 9 register stages from the input pins to the output pins,
both capture registers included, as listed in the following table. Stages 3
to 8 are the tile (T = 6).

===== ====== ================================================================
Stage Level  Contents
===== ====== ================================================================
1     top    input capture beside the ``in_data`` pins, marker acceptance
2     top    window register of each lane beside its tile (crossing out)
3     tile   shared factors S of every pair, the symbols read as x(n), y(n)
4     tile   triplets Tx and Ty
5     tile   applied terms, first adder levels
6     tile   reduction tree
7     tile   four 17-bit sums and the own level
8     tile   round, subtract and saturate; tile output register at its pins
9     top    output capture beside the ``out_data`` pins (crossing back)
===== ====== ================================================================

A word sampled at ``in_data`` at clock edge n is sampled by the pulse shaper
at edge n+9, with ``out_valid`` high, so the latency is 9 cycles. Coefficients
are read only by the logic between stages 4 and 5, and the scale only by the
logic between stages 7 and 8.

Every valid and swap flag is reset and runs on the free clock. Datapath
registers carry no reset. Each datapath stage is clock-gated by the valid
flag of the stage before it, so that ``out_data`` holds the last result while
``out_valid`` is low. ``out_data`` is undefined from reset until the first
word leaves the pipeline.

5. Resets
=========

The two resets and their effects are given in the following table. Flip-flops
behind a reset use it as a synchronous reset, because no ASAP7 scan flip-flop
has an asynchronous reset. Only control state is reset.

=========== ================================================ =========================== =======================================
Reset       Clears                                           Minimum length              Release lag
=========== ================================================ =========================== =======================================
``rst_n``   valid and swap flags, loader, register file,     8 ``clk`` periods and       framer words at the first 3 ``clk``
            flags and counters, active set (zero, scale 0),  4 ``hclk`` periods, both    edges after release are ignored, the
            armed state, core side of the bridge             clocks at their rated       4th is taken (5th with metastability)
                                                             frequencies (10 ns)
``hresetn`` fabric side of the bridge: AHB response,         16 ``hclk`` periods with    none: an address phase at the first
            transfer state, request                          ``clk`` at 1.0 GHz (40 ns)  ``hclk`` edge after release is taken
=========== ================================================ =========================== =======================================

``rst_n`` is asynchronous. It passes a two-flop synchronizer in the ``clk``
domain and is then registered once more beside each tile and once for the
top's own control logic, so that every control flip-flop sees it three stages
after the pin. A second two-flop synchronizer brings it into the ``hclk``
domain, so that the AHB side learns of a core reset even with ``clk``
stopped. While that copy shows reset, every transfer ends with an ERROR
response, and a transfer that is waiting for the core withdraws its request.

``hresetn`` is released synchronously to ``hclk`` as AHB-Lite defines it and
is timed like the other AHB inputs, so it needs no synchronizer for its
release. Its assertion may come at any time. The fabric side therefore uses
the logical AND of ``hresetn`` low and a two-flop synchronized copy of it low
as its reset, so that the reset is asserted cleanly two or three cycles after
the pin falls and released at once. A request crosses to the core only two
``hclk`` cycles after its last payload was captured, and only while the
synchronized copy still shows no reset, so that a payload captured at an edge
where ``hresetn`` fell never leaves the fabric side. Payload registers carry no
reset and stay stable while a request is high.

The minimum length of ``hresetn`` covers the longest bridge access, including
arbitration, both synchronizers and the acknowledge returning low, so that a
transfer accepted by the core before the reset has ended before the fabric
side leaves reset. After its own reset each side of the bridge starts or takes
a transfer only after it has seen the other side's handshake signal low once,
and the synchronizers that carry those signals have no reset.

A core reset leaves the shadow registers as they are. A load cut by ``rst_n``
leaves the same beats in every tile, namely those written before the reset
took effect, with the earlier set's bits in the rest.

A fabric reset alone leaves the datapath, the active set, the armed set and a
running load untouched. A core reset alone leaves the fabric side's state to
the rules above. A transfer is completed or dropped as a whole. A coefficient
write is never applied with a reset address or data, and a word is never
partly written.

6. Clocks, modes and test
=========================

The clocks and modes are listed in the following table.

========= ========================= ==================================================
Clock     Functional mode ``func``  Scan shift mode ``shift``
========= ========================= ==================================================
``clk``   1.000 ns                  10.000 ns
``hclk``  2.500 ns, asynchronous    10.000 ns
========= ========================= ==================================================

Outside the resets ``clk`` may stop or run slower, and a transfer waits for it.
``hclk`` may stop while no transfer is open.

Setup uncertainty is 30 ps on ``clk`` and 75 ps on ``hclk``, and hold
uncertainty 8 ps on both. Timing is signed off at SS (0.63 V, 100 C) for setup
and hold and at FF for hold, with 5% on-chip variation, in both modes. In
``func`` mode ``scan_en`` and ``test_mode`` are 0. In ``shift`` mode both are 1.

``test_mode`` holds each synchronized reset inactive and enables every clock
gate, so that scan shift is never disturbed by reset or gating. At every
``clk`` edge with ``test_mode`` high, each tile copies its shadow coefficients
and scale to its active ones, and its shadow registers take the beat held
beside the tile. ``scan_en`` is raised only while ``test_mode`` is high. With
``scan_en`` high and ``test_mode`` low the behaviour is not defined, because
the scan flip-flops shift. Clock gates
are the kit's integrated clock gates behind ``nlpc_clock_gate``, with the test
enable driven by ``test_mode`` or ``scan_en``. A clock gate in front of reset
flip-flops is also enabled while the reset is asserted, so that reset values
are loaded.

The block has full scan in K = 19 chains. Chains 0 to 15 run through tiles 0
to 15, one chain each, stitched by location inside the tile. Chains 16 and 17
hold the top's ``clk`` flip-flops and chain 18 its ``hclk`` flip-flops, so
that each top chain stays in one clock domain. Once the clock tree is built,
the top's chains are stitched again by clock leaf first and location second,
so that neighbors in a chain share a leaf and only one link per leaf crosses
between leaves. No chain ends on the first stage of a synchronizer. The ASAP7
scan flip-flop has an inverting output, so a chain may invert the shifted
data. The SRAM is not scanned.

6.1 Core clock distribution
---------------------------

The tile's own tree takes ``clk`` from the tile's clock pin to its registers
in 226.3 ps at SS and 132.5 ps at FF (mean arrival, routed tile of release
1.0). The top therefore brings ``clk`` to the 16 tile clock pins early and
together, through a spine of buffers at fixed sites, and clocks its own
registers one tile insertion later, so that its registers on paths across
the tile boundary see the same edge as their tile partners (within 30 ps,
section 8.1). ``hclk`` keeps the tree that the flow builds for it.

The spine is an H-tree over the tile array. Its sites follow from the
placed tiles, as given in the following table, with x at the centre of the
channel named and the column channels numbered 0 to 6 from the west. It
runs on M6 along the south strip and on M7 up the column channels. Every
level's branches have the same length, so the tile clock pins differ only
by the routing near each site.

======= ======= ================================================ ============================== ===========
Level   Cells   Site (x, y in um)                                Loads                          Branch wire
======= ======= ================================================ ============================== ===========
Root    1       south strip, above the ``clk`` pin (252, 29)     2 level-1 cells                127 um
1       2       south strip, below column channels 1 and 5       2 level-2 cells each, the      127 um
                (125 and 379, 29)                                east column's line on the east
2       4       column channels 0, 2, 4 and 6 beside the south   1 level-3 cell in each row     62 um
                tiles, half way between the rows (y 92)
3       8       the same channels, in the south strip (y 29) and 2 tile clock pins and 1        37 to 46 um
                in the mid channel (y 154)                       register line
======= ======= ================================================ ============================== ===========

The ``clk`` pin stands below column channel 3, the middle of the tile
array, rather than at the middle of the die 15 um further east, so that the
root sits right above it and every level stays symmetric. The strip row
lies 14 um below the south tiles, clear of the wires that reach their pins.

Spine cells are placed as BUFx16f (LVT) and become INVx13 (LVT) once the
tree builder has run. Four inverting levels keep the clock's polarity at the
tile pins and at the level-1 nets, and the tree builder's inverter repair,
which would clone an inverter beside each of its loads, never sees them. A
register line may only tap a net of level 1 or 3, since the root's and
level 2's nets carry the inverted clock. The spine's cells and nets are
marked so that no repair changes them.

Every clock net is routed on M6 and M7, whose resistance is about 12 ohm/um
against 20 on M4 and M5. The root's and the first two levels' nets are
routed 0.16 um wide at 0.08 um spacing, the first width above the minimum
that M6 and M7 allow (0.032, 0.16, 0.288, 0.416 and 0.544 um), which has a
fifth of the minimum width's resistance.

The arrivals were first derived from the kit's Liberty tables (input
transition 40 ps) and the platform's wire values, with the Elmore delay of
each branch. The plan's review found that derivation low, because the
branches' real transitions reach 70 to 90 ps and the clock port's driving
cell sees the root's 7.2 fF and the port's wire (section 3 of the plan
review). The spine was therefore judged on the placed top, with global-route
parasitics, as given in the following table (mean of early and late
arrival, run record 016, trial 2).

========================================== ================ ================
Point                                      SS (ps)          FF (ps)
========================================== ================ ================
Root input (port driver and port wire)     32.6             13.8
Level-1 inputs                             80.3 to 80.9
Level-2 inputs                             136.8 to 137.7
Level-3 inputs                             172.1 to 173.1
Tile clock pins                            187.2 to 198.2   110.9 to 121.6
Tile registers (plus 226.3 and 132.5)      413.5 to 424.5   243.4 to 254.1
========================================== ================ ================

The release 1.1 targets for the mean arrival at the top's registers are
450 ps at SS and 280 ps at FF.

Each level-3 cell also drives a register line: a buffer beside it whose
output net is the root of the tree that the flow builds for the top's
``clk`` sinks nearest that site (clock gates and ungated flip-flops, taken
by distance to the eight level-3 sites). The sinks of the east column (the
bridge, the loader and the register file) have a line of their own from
the east level-1 net, because their trees are deeper: a BUFx16f beside the
tap drives a wide wire to a second cell at the sinks' centre. The line and the tree
below it together must match the tile's insertion. The balance step after
the tree adds delay where a leaf is early against the tiles, in stages of
about 25 ps at SS. The balance target at each corner is the latest tile's
register arrival, so the top is never delayed beyond its tiles. A leaf
that holds registers on paths across the tile boundary has its own target
instead: the middle of the widest reach of its registers' partner windows
(the arrival at the partner tile's clock pin plus the tile view's window of
the port, the earliest and latest tile register behind it). A lane's
partners sit up to 12 ps apart from tile to tile and up to 34 ps apart
inside a tile (``rst_n``), so a single target for the die left the lane
reset registers and the output capture 13 to 29 ps after the middle of
their windows. A leaf's chain stands ahead of the leaf's own driver where
that driver is the tree builder's and drives registers alone, so that the
leaf keeps the driver that the tree builder sized for its slew, and where
the ECO must still split a long leaf for slew, its group buffers take the
place of the chain's last stage, so that the leaf keeps the number of
stages the balance set. Leaves later than their target are named in the
clock stage's log and are left to the ECO's crossing step.

The SRAM's clock pin keeps its own buffer, tapped from the register tree
above the registers that write and address it, at the latest tap that
leaves 20 ps of hold on its inputs at both corners.

6.2 Hold margins
----------------

The flow repairs hold with a margin above the specification's 8 ps of hold
uncertainty, to cover how far a path's clocks move between the parasitics
that the repair reads and those of the final layout. The margins are
derived from measured movement, as given in the following table.

============================================ ======================================= ========
Repair                                       Movement measured                       Margin
============================================ ======================================= ========
Global route, on global-route parasitics     20 ps of margin ended at +7.6 ps once   13 ps
                                             routed and extracted (run record 009)
ECO passes, on the extraction of a full      registers kept on their clock path      10 ps
route that the pass then routes again        moved by a standard deviation of
                                             7.4 ps (run record 013), 10.5 ps for
                                             the difference of two leaves
Crossing passes, which route only the nets   at most 4.2 ps (run record 013)         10 ps
they change
============================================ ======================================= ========

Two flip-flops on one leaf move together, so the margin of a full route is
set by flip-flops on different leaves. The last full route is the second
ECO pass, and the three crossing passes after it repair hold again on
routes that move clocks by 4.2 ps at most, so a path that the full route
moves below the margin is repaired there. The ECO's margin is therefore the
crossing passes' 10 ps, which leaves about 6 ps after their last route. At
20 ps the second pass put 3,666 buffers on 3,498 endpoints, most of them
scan links within one leaf (run record 016). The margin of global route
covers the 12.4 ps measured. With the chains stitched by leaf, most scan paths start and end on
one leaf and meet these margins without hold buffers.

7. Floorplan
============

7.1 Levels and outline
----------------------

The die is a rectangle of aspect 2:1 with its long edges north and south. The
16 tiles sit in two rows of eight, all in R0 with their pins on their south
edge. Column c (0 to 7, west to east) holds lane 2c in the south row and lane
2c+1 in the north row, so each column's two output symbols leave the block
right below it.

::

    north   AHB pins (north-east)
            N1  N3  N5  N7  N9  N11 N13 N15 | SRAM, bridge
            mid channel: north-row window   | loader, registers
            S0  S2  S4  S6  S8  S10 S12 S14 | reset synchronizers
            south strip: capture, south-row window registers
    south   in_data and out_data pins in neighbor order

Channels between tiles are at most 12 um wide. They hold repeaters, the
north-row window registers, the broadcast and reset registers. The east column
holds the SRAM (R0, pins facing west), the bridge, the register file, the
loader and the reset synchronizers. The AHB pins are on the north edge above
it, and the scan pins on the west edge.

7.2 Pins and layers
-------------------

``in_data`` and ``out_data`` are spread evenly along the south edge over the
width of the tile array, each in its neighbor's order (symbol index
ascending, x before y, I before Q, LSB first), on different layers. The tiles
route on M1 to M6 and have their supply pins on M6. The top routes signals on
M1 to M7, crossing tiles on M7 only, and uses M8 and M9 for power alone.

7.3 Sizes
---------

The plan's first estimate was a tile of about 52 x 115 um and a die of about
510 x 255 um. The measured figures replace it. At 17 pairs a tile is
55.188 x 105.84 um, with 58% of its core filled after placement (run record
004), and the die follows from the tile array, the channels, the south strip
and the east column, at an aspect of 2:1.

The outline of the frozen design is a limit of its own: ``nlpc_tile`` at most
5,842 um2 of die (55.188 x 105.84 um, 58% utilization after placement) and
``nlpc_top`` at most 142,900 um2 (534.6 x 267.3 um). Sign-off judges both as
goals on the die area.

8. Sizes and budgets
====================

The plan's first estimate was about 25,000 cells per tile and about 13,000
of the top's own cells, about 413,000 placed cells in all. ``NUM_PAIRS`` is
set within 14 to 28 so that the total comes nearest that figure. Synthesis
at 16, 20 and 24 pairs gave 1,338 cells a pair over about 2,180, so
``NUM_PAIRS`` is 17 (run record 001). The routed tile holds 25,144 cells.

The routed layout corrects the top's estimate to about 25,500 cells, which
makes about 428,000 placed cells in all. Synthesis gives 9,472 of them, and
the flow adds the rest to meet hold, slew and the clock targets, as given in
the following table (run record 015). No cell was added or removed to reach
a size.

======================== ====== ==================================================
Cells of ``nlpc_top``    Count  Purpose
======================== ====== ==================================================
Synthesized logic        9,307  the RTL (9,472 after synthesis)
Hold buffers             8,636  hold at FF: 5,614 between scan chain neighbors,
                                1,959 behind the framer's inputs, 1,063 between
                                other top registers
Repair buffers           4,211  slew and wire length on the window network and
                                the other long nets
Clock tree buffers       1,849  both trees, ``clk`` balanced to the tiles'
                                insertion delay
Port buffers             997    at the signal ports
Crossing delay buffers   324    crossing registers within 30 ps of their tile
                                partners (section 8.1)
Leaf clock gates         184    gates moved to the leaves (section 8.1)
Enable tree buffers      17     ``in_valid`` to the input capture's gates
Total                    25,525
======================== ====== ==================================================

The planned counts are estimates, not limits. The size check has a ceiling of
twice each level's planned count, 50,000 cells for the tile and 26,000 for
the top's own cells, because synthesis settings alone move a count by about
half.

8.1 Tile boundary
-----------------

The budgets at the tile's pins count from the mean clock arrival at the
tile's registers and cover hold as well as setup, as given in the following
table.

============= ====================== ===================================
Direction     Setup                  Hold
============= ====================== ===================================
Tile inputs   settle by 200 ps       may change from 0 ps
Tile outputs  settle by 250 ps       hold for at least 60 ps
============= ====================== ===================================

This leaves 750 ps for the return crossing to the output capture, and 750 ps
less the tile's input logic for the crossing out. The top's clock tree is
balanced to the routed tile's measured insertion delay, so that top
registers on the crossing paths and tile registers agree within 30 ps.

In the top, a clock gate sees the clock a whole subtree ahead of its
registers, which takes that much from the check on its enable. Gates whose
enable check has under 50 ps of slack (the input capture's, on ``in_valid``,
and the window and coefficient gates of several lanes) are therefore placed
at the leaves: one gate between each leaf buffer and that leaf's registers,
with the same enable and test enable. ``in_valid`` reaches the input
capture's gates through a tree laid out from its pin: a root buffer, a
trunk buffer every 80 um along the south strip and a buffer for each group
of gates (run record 010).

8.2 Power
---------

Static IR drop is limited to 3% per rail, shared as 2.5% for the top (bump to
tile pin) and 0.5% inside the tile. Power enters through bumps at a 50 um
pitch for each rail, each modelled as points along the M9 straps under its
pad. The SRAM is counted at 4 mW. The routed tile draws 12.6 mW on the
testbench's workload, against about 7 mW in the plan, and drops 0.34% inside
its own grid.

8.3 Threshold flavors
---------------------

SLVT cells are at most 25% of the cells at each level. LVT is the main flavor
wherever timing needs it.
