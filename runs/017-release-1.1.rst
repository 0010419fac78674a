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
budgets of the specification stay as they are. A capture leaf balanced to
the mean rather than to the tiles was expected to take the hold need
down; it was not tried before the release, and trial G (section 9) found
that it takes off 12 ps but few cells.

4. Clean build 1: commit eaf45bb
================================

A fresh clone of commit eaf45bb, with ``build/`` linked to a new, empty
cache folder, ran ``make signoff`` from 21:18 to 00:35 (3 hours 18
minutes, 8 threads for each stage, beside other runs of this record). The
tile and its views took 29 minutes, the top's flow 120 minutes (stages in
minutes: floorplan 0.8, placement 9.7, clock tree 1.9, global route 7.5,
route 13.3, ECO passes 21.7 and 13.0, crossing passes 14.9, 16.7 and 15.4,
final 5.0), the top's sign-off 33 minutes and the top's scan shift 5
minutes. The clock stage gave the same balance as trial E, buffer for
buffer (801), at 8 threads as at 4.

::

    signoff_tile: SIGNOFF PASS nlpc_tile: 28 passed
    signoff_top: SIGNOFF FAIL nlpc_top (not signed off): 29 passed; failed: record
        fail cell_area_um2: 2757.9, recorded as 3596.3 (within 71.9)
        fail power_mw: 228.23, recorded as 233.5 (within 4.67)
        fail wire_length_um: 3.7174e+05, recorded as 4.1982e+05 (within 8.4e+03)
    FLAT func  slow setup_ps=27.2 hold_ps=24.0 cross_skew_ps=40.6 result=FAIL
    FLAT func  fast setup_ps=259.5 hold_ps=5.2 cross_skew_ps=23.3 result=PASS
    SCAN PASS (both levels), 4STATE PASS, tile liberty check: PASS (flow and hand-off views)
    ir_sum: PASS (VDD 1.656%, VSS 1.717% with the tile, at most 3.0%)
    signoff_build: FAIL

``record`` compares with the figures recorded from release 1.0, which the
new top moves by design (cell area -23%, wire length -11%, power -2.3%).
They are to be recorded from the release build. The flat timing misses the
crossing skew at SS, by the same register as build B:

::

    out  -40.6 ps  g_lane[5].u_lane_regs/rst_n$_DFF_P_/CLK -> g_lane[5].u_tile/u_coef.active_codes[89]$_SDFF_PN0_/CLK
    out   25.0 ps  g_lane[1].u_lane_regs/rst_n$_DFF_P_/CLK -> g_lane[1].u_tile/valid[7]$_SDFF_PN0_/CLK

The final stage's swaps needed the scan-flop flavor of section 2: two
capture registers drove 323.1 and 331.8 ps of slew before them; the
sign-off's worst slew is 296.1 ps.

Figures of the build against release 1.0 and build B (sign-off at SS, TT
and FF; hold report and power at TT by ``make top-hold-report`` and ``make
check-power-corners``):

======================================== ===================== ===================== =====================
Figure                                   Release 1.0           Build B               Clean build 1
======================================== ===================== ===================== =====================
``clk`` mean arrival, SS / FF            742.4 / 449.5 ps      419.5 / 256.5 ps      414.4 / 253.6 ps
Top cells                                25,525                16,872                17,048
Hold buffers                             8,636                 572                   590
Clock tree buffers                       1,849                 1,689                 1,753
Crossing delay buffers (ECO)             n/a                   49                    164
Top setup, func, SS                      +32.0 ps              +31.0 ps              +27.5 ps
Top hold, FF                             +8.7 ps               +10.6 ps              +10.3 ps
Port skew, SS                            40.3 ps               28.5 ps               29.8 ps
Clock-pin slew at TT                     36.7 ps               38.0 ps               35.1 ps
Worst slew, SS                           309.3 ps              319.8 ps              296.1 ps
Flat setup SS, hold FF                   +27.3, +7.8 ps        +28.2, +5.3 ps        +27.2, +5.2 ps
Crossing skew, SS / FF                   27.2 / 24.8 ps        35.1 / 22.5 ps        40.6 / 23.3 ps
Top's cells at TT / of it clock          24.47 / 9.40 mW       18.69 / 6.56 mW       19.20 / 7.05 mW
Block at TT (sign-off)                   233.5 mW              227.7 mW              228.2 mW
IR drop at the top                       1.395%                1.385%                1.388%
======================================== ===================== ===================== =====================

Top cells by origin: logic 9,340, repair 4,229, clock tree 1,753, port
buffers 873, hold 590, crossing delay 164, leaf gates 81, enable tree 18.
Hold buffers by group at FF: framer inputs 281 (252 at global route),
window-register scan links 115, window to beat registers 47, beat to
window registers 26, loader 25, and under 20 for each other group.

5. Why lane 5's reset register stays late
=========================================

The tree builder hangs the ungated control registers of two neighbouring
lanes (``rst_n``, ``win_valid``, ``win_swap``, ``coef_strobe`` of lanes 4
and 6, 5 and 7, 8 and 10, 9 and 11, 12 and 14) on a register line, 64 to
65 um across, and 21 registers of lanes 13 and 15 and the top's own blocks
on another, 87 um across (a script over build 1's clock-tree database
that lists each net carrying a lane's ``rst_n`` with its driver and span).
The line nets are fixed, so the balance step put each such group's chain
at the registers' centre, and the chain's last BUFx4 drove the whole
group. Routed, these six leaves broke the 60 ps clock-pin slew, and the
ECO's slew step split each into groups with a BUFx8 below the chain, a
stage more than the balance had counted. The crossing passes can delay a
register or speed up a driver that drives registers alone, and no cell
choice on the group buffer brought the group back: lane 5's ``rst_n``
ended 40.6 ps after its earliest partner.

Two changes follow (commit 97cfe76):

- the balance step sets a leaf's chain ahead of the leaf's own driver
  where that driver is a buffer or gate of the tree builder and the net
  carries registers alone, so that the driver keeps its size and place
  (on build 1's placement, 242 of 570 leaf chains; the others are on
  fixed line nets or nets with other loads, and stay at the centre);
- the ECO's slew step puts its group buffers in place of a balance
  chain's last stage, where that stage drives the long leaf alone, so
  that the registers keep the number of stages that the balance set.

Trial F ran both on build 1's placement (7 threads, its own folder):

============================================== ===================== ========================
Figure                                         Clean build 1         Trial F
============================================== ===================== ========================
Crossing registers beyond 30 ps, clock stage   94                    46
Slew step                                      13 group buffers      13 group buffers
                                               below 6 chains        in place of 6 stages
First crossing pass, worst distance, routed    50.4 ps               41.5 ps
First crossing pass, worst distance expected   41.6 ps               29.5 ps
============================================== ===================== ========================

The clock-stage figure is read on placement parasitics, the others by the
crossing pass on the extracted routed top.

Trial F then ran the other two crossing passes and the final stage, and
flat timing of its final top in mode ``func`` at SS and FF (mode
``shift`` was not run, so the run's own verdict counts 19 endpoints that
only that mode times as untimed, and says FAIL for that alone):

======================================== ===================== =====================
Figure                                   Clean build 1         Trial F
======================================== ===================== =====================
Final swaps: worst distance, before      36.7 ps               29.4 ps
Final swaps: worst distance, after       36.7 ps               24.7 ps
Flow's setup SS / hold, after swaps      +27.5 / +10.3 ps      +24.2 / +10.2 ps
Flat crossing skew, SS / FF              40.6 / 23.3 ps        27.3 / 22.5 ps
Flat setup SS / hold FF, ``func``        +27.2 / +5.2 ps       +23.8 / +5.3 ps
======================================== ===================== =====================

::

    FLAT func  slow setup_ps=23.8 hold_ps=25.8 cross_skew_ps=27.3 result=PASS
    FLAT func  fast setup_ps=270.5 hold_ps=5.3 cross_skew_ps=22.5 result=PASS
    out  -27.3 ps  g_lane[13].u_lane_regs/rst_n$_DFF_P_/CLK -> g_lane[13].u_tile/u_coef.active_codes[89]$_SDFF_PN0_/CLK
    out   21.6 ps  g_lane[2].u_lane_regs/rst_n$_DFF_P_/CLK -> g_lane[2].u_tile/valid[7]$_SDFF_PN0_/CLK

Lane 5's reset register, the latest in builds B and 1, is now 10.3 ps
after its earliest partner at SS. The flow's final estimate was again
below flat timing, by 2.6 ps (4.0 ps in build 1 and build B). Trial F was
not signed off. Its final stage ran by hand on the third crossing pass's
database, after a first attempt to run it through ``make top-final`` with
the tile's GDS named on the command line changed every stage's inputs and
started the flow again from placement (stopped).

6. Clean build 2: commit 97cfe76
================================

A fresh clone of commit 97cfe76, with ``build/`` linked to a new, empty
cache folder, ran ``make signoff`` from 00:23 to 03:45 (3 hours 23
minutes, 8 threads for each stage, beside trial F for its first two
hours). Its clock stage, ECO passes and final swaps gave the same figures
as trial F at 7 threads (811 balance buffers, 161 crossing delay buffers
in the first crossing pass, worst distance 24.7 ps after the swaps).

::

    signoff_tile: SIGNOFF PASS nlpc_tile: 28 passed
    signoff_top: SIGNOFF FAIL nlpc_top (not signed off): 29 passed; failed: record
    FLAT func  slow setup_ps=23.8 hold_ps=25.8 cross_skew_ps=27.3 result=PASS
    FLAT func  fast setup_ps=270.5 hold_ps=5.3 cross_skew_ps=22.5 result=PASS
    FLAT shift slow setup_ps=740.0 hold_ps=25.8 cross_skew_ps=27.3 result=PASS
    FLAT shift fast setup_ps=873.2 hold_ps=5.3 cross_skew_ps=22.5 result=PASS
    flat timing: PASS
    SCAN PASS (both levels), 4STATE PASS, tile liberty check: PASS (flow and hand-off views)
    ir_sum: PASS
    signoff_build: FAIL (signoff_top, on record alone)

Every part but the top's sign-off ended with status 0; the top's sign-off
failed ``record`` alone, against release 1.0's recorded cell area, wire
length and power, which the new top moves by design.

======================================== ===================== =====================
Figure                                   Release 1.0           Clean build 2
======================================== ===================== =====================
``clk`` mean arrival, SS / FF            742.4 / 449.5 ps      415.6 / 254.7 ps
Top cells                                25,525                17,109
Hold buffers                             8,636                 616
Clock tree buffers                       1,849                 1,759
Top setup, func, SS / TT / FF            +32.0 / +166.7 /      +24.2 / +196.7 /
                                         +240.4 ps             +272.6 ps
Top hold, SS / TT / FF                   +25.2 / +17.5 /       +26.0 / +18.0 /
                                         +8.7 ps               +10.2 ps
Port skew                                40.3 ps               25.3 ps
Clock-pin slew at TT                     36.7 ps               37.3 ps
Worst slew, SS                           309.3 ps              301.3 ps
Flat setup SS, hold FF                   +27.3, +7.8 ps        +23.8, +5.3 ps
Crossing skew, SS / FF                   27.2 / 24.8 ps        27.3 / 22.5 ps
Top's cells at TT / of it clock          24.47 / 9.40 mW       19.37 / 7.24 mW
Block at TT (sign-off)                   233.5 mW              228.4 mW
IR drop at the top                       1.395%                1.388%
======================================== ===================== =====================

Top cells by origin: logic 9,338, repair 4,225, clock tree 1,759, port
buffers 873, hold 616, crossing delay 167, leaf gates 113, enable tree 18.
Hold buffers by group at FF: framer inputs 274 (250 at global route),
window-register scan links 112, window to beat registers 47, register
file to bridge 34, and fewer for each other group.

Margins given up against release 1.0: setup at SS (+24.2 against +32.0
ps; the slowest path runs from the reset synchronizer to lane 0's reset
register), flat setup at SS (+23.8 against +27.3 ps), flat hold at FF
(+5.3 against +7.8 ps) and the crossing skew at SS (27.3 against 27.2
ps). Hold at FF, port skew and the worst slew have more room than in
release 1.0.

The recording of ``runs/signoff.csv`` from this build and the release
runs are given in section 7.

7. Record and release runs on clean build 2
===========================================

On clean build 2's folder, from a second clone of commit 97cfe76:

- ``signoff run signoff/nlpc_tile.toml --release`` (own output folder):
  SIGNOFF PASS nlpc_tile, 28 passed.
- ``signoff run signoff/nlpc_top.toml --record`` (4 cores, own output
  folder), started at 02:58 once the top's flow had ended: it had not
  ended when the session's runs stopped (its DRC at 234 of 292 windows),
  and left no figures.
- ``signoff run signoff/nlpc_top.toml --record`` again, on all 15 cores
  and its own output folder, in the same clone and on the same build
  folder: SIGNOFF PASS nlpc_top, 29 passed, with ``record`` not
  applicable (18 figures written to ``runs/signoff.csv``, not compared),
  in 23 minutes (DRC 1,366 s, mutants 708 s, LVS 505 s). The verdict of
  every other check equals that of clean build 2's own sign-off run.

The recording changed seven of the top's rows of ``runs/signoff.csv``:

=================== ============== ==============
Figure              Release 1.0    Clean build 2
=================== ============== ==============
``cell_area_um2``   3,596.3        2,771.76
``wire_length_um``  419,819        371,736
``power_mw``        233.504        228.4
``setup_slack_ns``  0.032007       0.024223
``hold_slack_ns``   0.008695       0.010212
``timed_endpoints`` 24,587         24,457
``synth_cells``     9,472          9,471
=================== ============== ==============

The top's other rows (die and core area, aspect ratio, period,
exceptions, excepted endpoints, maximum delays and the bench's figures)
are unchanged. The tile's rows were not recorded again: the figures of
the tile's release run on clean build 2 equal its recorded rows
(cell area 3,272.92 um2, wire length 117,216 um, power 12.6382 mW, setup
+24.6 ps, hold +4.4 ps, 6,218 endpoints, 24,951 synthesized cells),
since the tile's layout is release 1.0's: the routed netlist and DEF
of clean build 2's tile (``6_final.v``, ``6_final.def``) have the same
SHA-256 sums as those of release 1.0's clean build (run record 014).

The top's ``signoff run --release``, which reads the recorded figures,
is run on the commit that carries them; its result is in section 8.

8. Release runs of version 1.1
==============================

From a fresh clone of commit cc25549, which carries the top's figures
recorded in section 7, with ``build/`` linked to clean build 2's folder,
``signoff run --release`` at both levels, each with its own output folder
(the top on 10 cores, the tile on 5, side by side):

- ``signoff run signoff/nlpc_top.toml --release``: SIGNOFF PASS nlpc_top,
  30 passed, with ``record`` passing on all 20 of its items; not
  applicable: frozen, antenna, rebuilt, faults. DRC took 1,914 s and the
  mutants 998 s.
- ``signoff run signoff/nlpc_tile.toml --release``: SIGNOFF PASS
  nlpc_tile, 28 passed, ``record`` passing on all 18 items; not
  applicable: frozen, macros, antenna, rebuilt, levels, faults.

Both reports mark the runs as release runs with no check left out. The
figures of both runs equal those of ``runs/signoff.csv`` at cc25549 and
those of clean build 2 in section 6. Release 1.1 is therefore commit
cc25549: its flow, constraints and RTL are those of 97cfe76, at which
clean build 2 ran ``make signoff``, and the commits between change
documents and the recorded figures alone.

9. Trial G: the framer's capture leaves against the register mean
=================================================================

Section 3 left one idea untried: to balance the leaves of the framer's
input capture to the mean of the top's registers, to which the input
budgets refer, rather than to the latest tile. Trial G ran it after the
release, on a copy of clean build 2's folder at 8 threads, from the clock
tree stage to global route (the clock stage 4.0 minutes, global route 5.6
minutes). Its clock stage differed from release 1.1's in one rule: a leaf
with no register on a path across the tile boundary and with at least one
of the 259 registers that ``in_data``, ``in_valid`` or ``in_swap`` reach
took as its target, in each balance round, the register-weighted mean of
the top's leaves (tiles left out) at each corner. The change was not
committed, since the trial was not kept.

The mean rose over the rounds from 362.6 / 210.5 ps to 423.7 / 242.1 ps
(SS / FF), since the other leaves climb to the latest tile, and the 34
capture leaves followed it. Read at global route with the flow's
constraints, one corner a session:

========================================= ============== ==============
At global route, FF                       Clean build 2  Trial G
========================================= ============== ==============
Mean arrival, the top's registers         243.5 ps       242.2 ps
Mean arrival, the 268 capture registers   269.2 ps       255.7 ps
Capture after the mean                    25.7 ps        13.5 ps
Hold buffers behind the framer's inputs   250            233
Hold buffers at global route, all         499            483
Worst input hold slack after repair       +12.6 ps       +10.5 ps
Balance buffers of the clock stage        811            808
========================================= ============== ==============

The capture leaves moved 12 ps nearer the mean, but the hold buffers
behind the framer's inputs fell by 17 alone. Each input bit still needs
one: the 5% derates on both clock paths (about 26 ps at FF, section 3)
and the flow's 13 ps hold margin at global route stand against about 28
ps of data delay from the pin to its capture register, so even a capture
register at the mean is short of hold without a cell. The capture leaves
also rose by 12 to 13 ps from the clock stage to global route in both
builds, which the balance doesn't see. The trial decided that the
framer's hold cells come from the derates and the margin against the
short port paths, not from the balance target, and the rule was not
kept.

10. Trial H: no balance chain above registers without a crossing or port path
=============================================================================

Section 1 left 69 balance buffers of trial E's tree that stand above top
registers with neither a path across the tile boundary nor a port path,
and their removal untried. Trial H ran it after the release, on a fresh
copy of clean build 2's folder at 8 threads, from the clock tree stage to
global route. Its clock stage differed from release 1.1's in one rule: a
leaf none of whose registers is on a crossing path (the 3,440 of the
tile views' windows) or directly reached from or reaching a top port
through combinational cells (992 registers, scan and test pins left out)
gets no balance chain. The change was not committed.

44 of the 488 groups had neither kind of register. Read at global route
with the flow's constraints, one corner a session:

========================================= ============== ==============
At global route                           Clean build 2  Trial H
========================================= ============== ==============
Balance buffers of the clock stage        811            728
Groups after balance, SS: least, spread   399.9, 56.7 ps 322.6, 134.0 ps
Groups after balance, FF: least, spread   227.1, 30.9 ps 183.1, 76.0 ps
Mean register arrival, SS / FF            426.0 / 243.5  418.0 / 238.1
Hold buffers at global route              499            490
Worst hold after repair, FF               +12.6 ps       +13.1 ps
Worst setup, SS, flow constraints         -391.1 ps      -369.5 ps
Total negative setup slack, SS            -1,802.7 ps    -1,626.1 ps
========================================= ============== ==============

The worst setup at global route is on a clock gate's enable
(``u_input_capture/u_data_gate/u_icg/ENA``) in both, as it was in trial E
at global route, and the routed release passes setup at sign-off; trial H
moves it by 22 ps the right way. Without their chains the
earliest leaves, the bridge's response registers among them, run up to
100 ps ahead of the rest at SS, and global route's hold repair still
needed 9 buffers fewer than release 1.1's.

Since global route showed no cost, trial H was routed through the ECO,
the three crossing passes and the final stage of release 1.1's flow (8
threads, at lower priority beside the first attempt at clean build 3,
section 11), and read by ``make
flat-timing`` and ``make top-hold-report``:

========================================= ============== ==============
Routed top                                Clean build 2  Trial H
========================================= ============== ==============
Cells                                     17,109         17,039
of them clock tree buffers                1,759          1,670
of them hold buffers                      616            589
of them crossing delay buffers            167            225
Setup, SS, final stage (flow)             +24.2 ps       +9.8 ps
Hold, FF, final stage (flow)              +10.2 ps       +9.3 ps
Flat setup SS / hold FF                   +23.8 / +5.3   +9.6 / +5.2
Crossing-register skew, SS / FF           27.3 / 22.5    27.6 / 23.3
Framer input hold buffers                 274            278
========================================= ============== ==============

Trial H's worst setup path at SS runs from the loader's coefficient
register ``u_loader/coef_data[10]`` to lane 0's ``coef_data[10]``. The
loader's leaf lost its chain and now clocks at 352.9 ps, about 70 ps
before its lane partners; hold repair at the nearer lanes put a 134 ps
hold cell (``HB4xp67``) on the shared start of the net, which every
lane's path then carries, and the far lane's path is left 9.8 ps. The
crossing step also needed 58 more delay cells. The 69 to 83 chains above
leaves with neither kind of path therefore keep top-to-top paths such as
the loader's fan-out on one clock edge with their partners: taking them
out saves 70 cells net and costs 14 ps of setup at SS. Trial H was not
kept, and power was not measured on it.

11. Clean build 3: the release commit from an empty folder
==========================================================

Clean build 2 ran ``make signoff`` at commit 97cfe76, before the top's
figures of release 1.1 were recorded, so that its top failed ``record``
against release 1.0's figures by design, and the SIGNOFF PASS of the top
came from the recording and release runs (sections 7 and 8). Clean build
3 runs ``make signoff`` at the release commit cc25549 itself, to show
that a new user's build gives SIGNOFF PASS at both levels in one run.
It ran over two sessions (below), and release 1.1 rests on clean
build 2 and sections 7 and 8.

First attempt. A fresh clone of commit cc25549, with ``build/`` linked
to a new, empty cache folder, ran ``make signoff`` from 05:58 on 27 December,
beside trial H's routing. The tile's sign-off,
its scan shift and the four-state check passed; the top's flow had reached its first crossing pass when the
machine was stopped, which ended the run and left no result of the top.

Second attempt, on a new machine whose cache folders had not been kept:
a fresh clone of commit cc25549, with ``build/`` linked to a new, empty
cache folder, ran ``make signoff`` from 08:21 (8 threads for each stage;
CI ran beside it for its first 20 minutes). What it gave while the
session lasted:

::

    signoff_build: scan_tile ended at 09:28:51 with status 0 after 1 min
    signoff_build: four_state ended at 09:29:56 with status 0 after 2 min
    signoff_build: signoff_tile ended at 09:50:19 with status 0 after 23 min
    SIGNOFF PASS nlpc_tile: 28 passed; not applicable: frozen, macros,
      antenna, rebuilt, levels, faults

The tile's sign-off in ``make signoff`` now passes ``record`` as well,
since the tile's layout is release 1.0's and its recorded rows stand.
The top's flow gave, stage by stage, the same figures as clean build 2
(section 6):

======================================== ===================== =====================
Top's flow                               Clean build 2         Clean build 3
======================================== ===================== =====================
Balance buffers of the clock stage       811                   811
Delay buffers of the first crossing pass 161                   161
Crossing distance after the final swaps  24.7 ps               24.7 ps
Final stage, setup SS / hold (flow)      +24.2 / +10.2 ps      +24.2 / +10.2 ps
======================================== ===================== =====================

After the third crossing pass the flow's own mean of the port registers
read 415.6 ps at SS and 254.7 ps at FF. The stages took longer than in clean build 2 on
this machine: the top's
flow ran from 09:27 (global route at 10:07, detailed route to 10:29, the
two ECO passes to 11:48, the three crossing passes to 13:32, the final
stage and GDS to 13:43; the third crossing pass added no buffer). The
top's sign-off, its scan shift and flat timing started at 13:43, and the
top's scan shift passed through every chain:

::

    signoff_build: scan_top ended at 13:54:53 with status 0 after 11 min
    SCAN PASS

Flat timing passed in both modes, with clean build 2's figures
(section 6):

::

    FLAT func  slow setup_ps=23.8 hold_ps=25.8 cross_skew_ps=27.3 result=PASS
    FLAT func  fast setup_ps=270.5 hold_ps=5.3 cross_skew_ps=22.5 result=PASS
    FLAT shift slow setup_ps=740.0 hold_ps=25.8 cross_skew_ps=27.3 result=PASS
    FLAT shift fast setup_ps=873.2 hold_ps=5.3 cross_skew_ps=22.5 result=PASS
    signoff_build: flat_timing ended at 14:10:07 with status 0 after 26 min

When the session's time for landing came, at about six hours, the top's
sign-off was still running (its IR check had passed). The session's
stop ended the run there, with the tile's and the top's results kept in
the cache folder.

Continued in the next session. ``make signoff`` was run again in the same
clone at cc25549 and the same folder from 14:30 on 27 December. The
stages' stamps, which compare the content of each stage's inputs, kept
all seven of the tile's stages and all twelve of the top's (synthesis to
the final stage, ``inputs unchanged, kept``), and the build script then
started all of its parts again. With the top already built, the tile's
sign-off, the tile's scan shift, the four-state check, the top's
sign-off, the top's scan shift and flat timing started within a minute
of each other, and the kernel's out-of-memory killer stopped the top's
sign-off after 11 minutes, while the top's scan shift was compiling its
netlist (section 12):

::

    signoff_build: signoff_top ended at 14:51:36 with status 137 after 11 min
    signoff_build: scan_top ended at 14:55:50 with status 0 after 16 min
    signoff_build: signoff_tile ended at 15:03:41 with status 0 after 24 min
    signoff_build: flat_timing ended at 15:04:03 with status 0 after 24 min
    signoff_build: FAIL

Every other part passed: the tile's sign-off (SIGNOFF PASS, 28 passed,
``record`` included), the scan shift of both levels, the four-state
check, flat timing in both modes with the figures above, the tile's
Liberty against flat timing for the flow's and the hand-off's views, and
the hand-off. ``check-ir-sum`` and ``check-power-corners`` failed only
because the top's sign-off report was missing. The top's sign-off was
then run alone, by the script's own command (``signoff run
signoff/nlpc_top.toml --out build/signoff/nlpc_top``) in the same
folder, from 15:12 to 15:53, and the IR sum and power by corner after
it, by the script's make targets:

::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS nlpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    ir_sum: VDD top 1.319% + tile 0.337% = 1.656% (at most 3.0%) ok
    ir_sum: VSS top 1.388% + tile 0.329% = 1.717% (at most 3.0%) ok
    ir_sum: PASS
    TT top cells    19.366 mW, sign-off   19.366 mW (-0.00%)
    TT block       228.398 mW with the SRAM view's 2.822 mW, sign-off  228.400 mW (-0.00%)

The top's ``record`` compared this layout with release 1.1's recorded
figures (section 7) and passed; its figures equal clean build 2's
(setup +24.2 ps, hold +10.2 ps, power 228.4 mW, 24,457 timed endpoints,
9,471 synthesized cells). Power at TT gives 19.37 mW for the top's own
cells, of which 7.24 mW clock, as in clean build 2.

So clean build 3, at the release commit from an empty folder, gave
SIGNOFF PASS at both levels with ``record`` included, and every own
check of the project passed; wherever its figures were compared, they
equal clean build 2's. It did not do so in one uninterrupted ``make
signoff``: it ran over two sessions, and the top's sign-off, the IR sum
and the power by corner were run by hand after the out-of-memory stop.
A clean build from an empty folder needs about six hours on this
machine (the tile's flow 65 minutes, the top's flow 256 minutes, the
top's sign-off about 40 minutes), more than a session leaves before its
landing time once a session's first work is done.

12. The sign-off build on a built folder
========================================

Section 11 shows that ``scripts/signoff_build.sh`` overloads memory when
the top's flow is already built. From an empty folder the tile's
sign-off, scan shift and four-state check end within 25 minutes, long
before the top's flow does, and the top's sign-off, scan shift and flat
timing then run side by side, as they did in clean builds 2 and 3
without running out of memory. With the top already built, all six
parts started together, and the machine's 47 GB were not enough. The
memory in use, read every 20 seconds while the top's sign-off ran alone
beside the tile's Liberty checks, reached 26 GB.

Change (``scripts/signoff_build.sh``): the top's sign-off, scan shift and
flat timing now start only once the tile's sign-off, four-state check
and scan shift have ended. From an empty folder this delays nothing,
since the top's flow takes hours; on a built folder it adds the tile's
sign-off time (about 24 minutes) to the build. A run of the script with
the flow's commands replaced by short stand-ins (a temporary folder,
the tile's sign-off taking 6 s and the others 1 to 3 s) showed the new
order: the top's three parts started after the tile's sign-off, the
four-state check and the tile's scan shift had ended, and the old
script started them while all three were still running.

The changed script was then run for real: the clone of clean build 3,
checked out at commit 8a5fca9 (release 1.1's commit with this change and
documents), ran ``make signoff`` again on clean build 3's folder from
15:58 to 17:18 (1 hour 20 minutes, 8 threads for each stage; CI ran
beside it for its first 12 minutes). Every stage of both flows was kept
by its stamps; the tile's sign-off ran alone with the four-state check
and the tile's scan shift from 16:07 to 16:20, and the top's three parts
started at 16:20:52. The memory in use, read every 20 seconds, reached
35.8 GB, at 16:27 while the top's sign-off, scan shift and flat timing
all ran. Every part passed, in one run:

::

    signoff_build: scan_top ended at 16:27:52 with status 0 after 7 min
    signoff_build: flat_timing ended at 16:36:17 with status 0 after 15 min
    signoff_build: signoff_top ended at 16:56:18 with status 0 after 35 min
      signoff_tile: SIGNOFF PASS nlpc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
      signoff_top: SIGNOFF PASS nlpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
      FLAT func  slow setup_ps=23.8 hold_ps=25.8 cross_skew_ps=27.3 result=PASS
      FLAT func  fast setup_ps=270.5 hold_ps=5.3 cross_skew_ps=22.5 result=PASS
      ir_sum: PASS
      POWER nlpc_top TT total_mw=19.365546 clock_mw=7.235658
    signoff_build: PASS

The FLAT lines are cut to the figures that the README's table shows. The
figures are those of section 11 and of clean build 2. This run did not
build from an empty folder: it shows that ``make signoff`` passes as a
whole at release 1.1's design and flow, and that the script now runs to
its end on a built folder. No ``make signoff`` from an empty folder at
the release commit has yet run to ``signoff_build: PASS`` in one
session.

Where a clean build's time goes, from the stage times of clean build 3's
top (``build/nlpc_top/stamps/times.txt``, minutes): placement 21.2,
clock tree 5.0, global route 11.8, detailed route 22.9, the two ECO
passes 43.9 and 34.7, the three crossing passes 34.7, 36.9 and 31.6, the
final stage 11.3. Each of the five passes routes again with the detailed
router, which took 18 to 23 minutes in every pass whatever the number of
nets changed (263, 152, 403, 23 and 4): the third crossing pass added no
buffer, changed 4 nets in its hold step, and still spent 18 minutes 19
seconds in the router, whose repair iterations cover the whole die.
That is about 108 of the top flow's 256 minutes. Bounding the router's
work to the changed nets' region would shorten a clean build, but it
changes the routing, so it needs a full build to judge, and none was
started in this session.
