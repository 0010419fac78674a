==================================================
015 Top: Where Its Cells Come From, and Test Pins
==================================================

1. Cells by origin
==================

The top holds 25,525 cells against the plan's 13,000. The final database of
the clean build (run record 014) was read by ``make top-hold-report``: the
routed netlist's cells are grouped by the step that added them, which their
instance names give (``scripts/cell_groups.py``), and every hold buffer is
followed to the worst hold path through it at FF in each mode, with
sign-off's constraints and the routed parasitics
(``flow/nlpc_top/hold_report.tcl``, ``scripts/hold_groups.py``).

The cells are given in the following table.

========================= ====== ======
Group                     Cells  Share
========================= ====== ======
Synthesized logic         9,307  36.5%
Hold buffers              8,636  33.8%
Repair buffers            4,211  16.5%
Clock tree buffers        1,849  7.2%
Port buffers              997    3.9%
Crossing delay buffers    324    1.3%
Leaf clock gates          184    0.7%
Enable tree buffers       17     0.1%
Total                     25,525
========================= ====== ======

Synthesis gave 9,472 cells; 165 fewer remain under synthesis's names, where
the tree step replaced clock gates by their leaf copies and repair merged
or removed cells. The repair buffers (``place*``, ``wire*`` and the like)
are the placement's and global route's slew and wire-length repair, mostly
on the 2,200 window wires that cross the tile array. The clock tree
buffers include the delay chains that set ``clk`` at the tiles' insertion
delay (about 740 ps at SS) rather than the 250 ps or so that the top's own
registers would need.

2. Hold buffers
===============

Global route added 5,570 hold buffers (hold margin 20 ps, global-route
parasitics), and the ECO passes 3,066 more (margin 30 ps in ``func``, 25 ps
in ``shift``, extracted parasitics). Two of global route's are gone from the
final database. The largest groups are given in the following table. Each
buffer counts in the mode where its path has less slack, which was ``func``
for all but three. Spread is the capture register's clock arrival less the
launching one's (late against early, 5% OCV included), data is the path
from the launching clock pin without the hold buffers, and "without" is the
hold slack less the buffers' own delay, all medians in ps at FF.

=================== ========================= ======= ====== ====== ====== ======= =====
Launch              Capture                   Buffer  Route  Spread Data   Without Slack
=================== ========================= ======= ====== ====== ====== ======= =====
window registers    window registers, SI      3,092   1,914  60.2   33.8   +10.0   36.5
framer ports        input capture             1,959   1,918  46.2   9.0    -50.9   45.2
beat registers      beat registers, SI        683     510    59.0   33.0   +11.9   34.4
output capture      output capture, SI        648     213    58.6   36.4   +16.2   39.8
bridge              bridge, SI                315     168    59.1   30.5   +11.3   38.3
input capture       window registers          311     109    68.0   45.7   -10.7   30.4
input capture       input capture, SI         304     113    57.6   31.2   +11.5   38.8
loader              loader, SI                237     125    60.5   31.9   +8.9    38.3
SRAM                loader                    182     128    -87.4  0.9    +88.6   129.8
loader              loader                    142     52     57.3   52.5   -6.8    30.7
=================== ========================= ======= ====== ====== ====== ======= =====

"Route" counts the buffers of global route; the rest are the ECO's. The
three causes are as follows.

- Scan chain neighbors (5,614 buffers, 65%). A scan flip-flop's output
  drives the next flip-flop's SI pin directly, about 34 ps from the clock
  pin. The chains are stitched by location, so neighbors often sit on
  different leaves: the window registers' leaves carry the delay chains
  that set them against their tile partners, and the rest are balanced to
  the mean. Their clocks differ by about 20 ps nominal, and the 5% OCV on
  the part of a 450 ps insertion below the common branch adds about as
  much again. Without the buffers the median path would still hold by
  about 10 ps, so most of these buffers are there for the flow's margins
  of 20 and 30 ps. The same check applies in ``shift``, where a miss would
  corrupt the shifted data.
- The framer's inputs (1,959 buffers, 7.7 per input capture register). An
  input may change from 0 ps after the mean clock arrival, and the
  capture register sits beside its pin, 9 ps away. An input path shares no
  clock branch with its capture register, so OCV counts on the whole
  insertion: the reference register's early arrival (421.6 ps) against the
  capture register's late one (464 ps). Each path therefore needs about
  50 ps, and the margins add 20 to 30.
- Different clock branches inside the top (about 1,000 buffers): the input
  capture against the window registers, which the crossing balance clocks
  68 ps later, the loader and the register file against the bridge, and
  the like.

The 256 buffers behind the SRAM's read data hold paths with 128 ps of slack
at FF today. Their paths were judged at global route and in the first ECO
pass against other clock arrivals at the SRAM, and the final timing does not
explain them.

The following were not tried, and would each take the full top flow and a
sign-off run to judge: stitching the chains by clock leaf before location,
lower hold margins once the clocks are final, and a hold budget for the
framer's inputs that counts the framer's own clock-to-output delay.

3. Test pins in the flow
========================

The flow times ``scan_en`` and ``test_mode`` as inputs on ``clk`` with a
250 ps input delay, so that repair buffers their nets, and sign-off holds
both by case analysis in each mode. At global route the flow's report then
carries 2,872 failing endpoints down to -832.6 ps, nearly all the scan
flip-flops' SE pins and the clock gates' test enables, and setup and hold
repair took 59 of the stage's 61.6 minutes (8 threads, run record 014).

Two trials gave the pins the shift period of 10 ns as their budget in the
flow's constraints, as exceptions from the two ports. Both kept the input
delay and the default hold check, so that repair still buffers the nets for
slew and fanout and hold repair still sees the shift paths. Sign-off's
constraints are unchanged, because they hold both pins by case analysis.

- Trial A: ``set_multicycle_path -setup 10`` and ``-hold 9`` from the two
  ports. The paths into ``hclk`` registers stayed under the 1 ns bound of
  the clock crossing, which takes precedence over a multicycle path, so 157
  endpoints still failed at about -820 ps.
- Trial B: ``set_max_delay 10000`` from the two ports, which takes
  precedence over the crossing's bound for paths from these ports alone.

Each ran the top from synthesis to global route in a scratch folder on the
tile views of the clean build, at 4 threads. They were judged at global
route against the clean build's global-route database, with sign-off's
constraints (test pins held) at SS for setup and FF for hold, and
placement parasitics, in the following table.

============================================= ============ ============ ============
Global route                                  Current flow Trial A      Trial B
============================================= ============ ============ ============
Threads                                       8            4            4
Stage time (min)                              61.6         48.1         47.9
Failing endpoints after repair, flow's view   2,872        157          6
Hold buffers added                            5,570        5,267        5,360
Instances (with taps)                         35,820       35,379       35,438
Setup WNS / TNS, func SS (ps)                 -295.9 /     -141.9 /     -38.1 /
                                              -2,481       -484         -62
Hold WNS / TNS, func FF (ps)                  -53.0 /      -47.9 /      -59.3 /
                                              -3,638       -1,289       -779
Hold WNS / TNS, shift FF (ps)                 -42.6 / -289 -47.9 / -357 -65.9 / -647
Worst slew, func SS (ps)                      337.8        336.8        585.9
============================================= ============ ============ ============

In the current flow the setup misses at global route are the clock gates'
enables (the ECO moves those gates to their leaves), ``out_valid`` and the
loader's set vector. Trial B leaves ``out_data``, ``out_valid`` and two
tile inputs of up to 38 ps, which the ECO's setup step repairs in the
current flow. Hold at global route is repaired by the ECO in every case;
its worst is 7 to 23 ps worse in trial B and its total better in
``func``. The slew of 585.9 ps is one broadcast net of the beat registers
(``coef_data[26]`` of the even lanes, 48 fF on a BUFx5) that placement put
differently at 4 threads; the ECO's slew step repairs such nets, and the
placement estimate reads long nets pessimistically.

Trial B holds closure at global route and saves 14 minutes and about 380
cells there, so it goes into the flow's constraints, with its written
reason, in the first commit after release 1.0. It changes the constraints
that synthesis writes for every later stage, so it takes the top's full
flow and a sign-off run, which the next clean build makes. Release 1.0 and
its figures are the earlier flow's. The bound has a written reason in the
constraints but no proof or testbench assertion: the tester drives both
pins, and sign-off's constraints hold them by case analysis instead.
