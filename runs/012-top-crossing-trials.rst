=====================================================================
012 Top: Crossing Registers Set Against Their Tile Partners
=====================================================================

1. Aim
======

Run record 011 measured, for the first time, how far apart in clock arrival
the two registers of each path across the tile boundary are: up to 64.3 ps
at SS and 48.1 ps at FF, where the specification's balance of the top's
tree to the tile asks for at most 30 ps. The tree stage balances each tile
as a whole, by its mean insertion delay, but inside the tile the registers
behind its ports see the clock from 14 ps before to 28 ps after that mean
at SS (the coefficient shadow registers behind the tile's clock gates and
the far end of the reset's registers latest; the tile's views session, ideal
clock edge),
and the top's port registers are spread by the ECO's port-skew step.

2. What was added
=================

- Tile clock windows (``flow/nlpc_tile/views.tcl``, ``make tile-views``):
  in each corner's view session of the routed tile, for each data port the
  earliest, mean and latest clock arrival of the registers that the port's
  data reaches (an input) or comes from (an output), through combinational
  cells (``nlpc_tile_windows_slow.txt``, ``nlpc_tile_windows_fast.txt``).
  The clock port gets the transition that the top's tree gives the tiles'
  clock pins (29.1 to 31.0 ps at SS, 15.5 ps at FF on the routed top of run
  record 011). With an ideal edge, every window read 7.3 ps (SS) and
  2.8 ps (FF) early against flat timing; with the measured transition, all
  8,400 register pairs of the flat timing fall inside the windows that the
  top derives from them, within 3 ps. The views themselves are unchanged
  byte for byte.
- ``flow/nlpc_top/cross.tcl``: the top's crossing registers (a top register
  whose data reaches a tile input, or comes from a tile output, through
  combinational cells; scan and test ports and clock-gate enables left
  out) and each one's window at each corner, the tile's window moved by the
  clock arrival at that tile's clock pin. On the signed-off top of run
  record 011 it finds 3,376 crossing registers on 406 leaves, worst
  distance to a partner 66.1 ps (the flat timing's pairs: 64.3 ps).
- ECO step ``cross`` (``flow/nlpc_top/eco.tcl``, step 2b, in both passes):
  each leaf's crossing registers are grouped by the delay that centres them
  on their windows (groups at most 10 ps wide) and by place (as the slew
  step splits a leaf); each group gets the chain of up to three delay
  buffers, from nine LVT and RVT buffers, that leaves its worst pair nearest
  zero at both corners, from each buffer's delay measured in the session at
  that group. The chain may not take the group's setup slack below 15 ps,
  nor a port register beyond 40 ps after the mean. A leaf whose registers
  run late gets the fastest driver that keeps its clock-pin slew.
- Final stage, step 3 (``flow/nlpc_top/vt.tcl``): on the routed block's own
  extraction, clock buffers above each crossing register still further than
  26 ps (30 less a 4 ps margin) from a partner are swapped for the same
  cell one flavor faster or slower, where every clock pin under the buffer
  is a crossing register's; the swap stays only if the worst distance under
  the buffer falls and no port register moves beyond the port-skew bound.
  No cell moves and no wire changes.

The ECO step and the final stage's swaps are off by default
(``NLPC_TOP_CROSS=1`` on make's command line turns both on): none of the
trials below reached 30 ps, and each left misses that the signed-off
layout of run record 011 does not have, so that layout stands and the
target stays open.

3. Trials
=========

Each trial ran the top's two ECO passes and the final stage again from the
route stage's filled database of run record 011 (``make -o top-route top-final
NLPC_TOP_WORK=...`` in a scratch folder, 8 threads), with the crossing step
on. The distance of a register is its clock arrival's distance to the
furthest end of its partners' windows, at the worse corner, as the step
and the swaps compute it; on a fixed routing it matched the flat timing's
pairs within 3 ps (section 2). None of the trials reached a final database,
so no sign-off was run on them. The flat timing (``make flat-timing`` with
``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF`` set to a netlist written from
the second pass's database and that pass's extraction, functional mode)
was run once, on trial 3 before the final stage's swaps: crossing pairs up
to 61.7 ps at SS and 34.9 ps at FF (the windows gave 60.0 ps), setup
-28.4 ps at SS and hold -0.3 ps at FF, so it fails on all three. Trial 3 is the flow of the
commit that adds this record, run with ``NLPC_TOP_CROSS=1``; trials 1, 1b
and 2 were earlier states of the same step, as the table says.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Trial
     - Change
     - Outcome (worst distance to a tile partner)
   * - 1
     - The step as in section 2, groups by delay only, each group's chain
       at the middle of its registers; delays measured as the registers'
       arrival before and after a trial chain.
     - First pass: 86.8 ps before, 31.5 ps expected. Its chains for
       registers of two lanes on one leaf lay between the lanes, and the
       second pass's slew step hung them on group buffers, 36 to 72 ps
       late (102.0 ps). Stopped in the second pass.
   * - 1b
     - Groups split by place as well, as the slew step splits a leaf.
     - First pass: 32.5 ps expected, 52.6 ps once routed; second pass:
       71.6 ps once routed. Setup +10.0 ps, hold -2.2 ps, and one pin at
       326.4 ps of slew, so the final stage stopped (its hold check).
       Chains came out 20 to 35 ps later than expected.
   * - 2
     - A chain's delay taken as the delay from the leaf's driver to the
       registers behind the trial chain; the first trial's measure had
       subtracted the registers' old wire from the driver, which the
       routed chain keeps.
     - First pass: 31.5 ps expected, 55.4 ps once routed. Registers below
       the group buffers that the same pass's slew step had just added
       were still up to 35 ps late: those buffers' new nets have no
       parasitics in the session (lane 9's ``rst_n``: 19.5 ps planned,
       a 21.9 ps chain once routed, but 58 ps later in all). Stopped in
       the second pass.
   * - 3
     - Registers clocked through any cell that the same pass added are
       left to the next pass (1,259 in the first, 95 in the second), and
       the final stage's swaps (section 2) trim what routing leaves.
     - First pass: 2,117 registers set, 24.5 ps expected; 68.2 ps once
       routed (the 1,259 left over among them). Second pass: 34.6 ps
       expected; 60.0 ps once routed. The swaps (60 cells) brought it to
       49.4 ps, with 183 registers still over 30 ps (lane 14's ``rst_n``
       the worst; lane 3's ``coef_data`` registers 43 to 46 ps, early,
       where the second pass had expected 13.6 ps). Setup -24.2 ps
       (``in_valid`` to an input-capture clock gate's enable, which the
       second pass's repair left at -73.4 ps on the global route), one
       pin at 326.5 ps of slew: the final stage stopped.

4. What limits it
=================

- Each ECO pass takes every signal wire off and routes the block again
  (run record 009), clock nets included, and clock arrivals then move by
  20 to 35 ps either way against the session's estimate, more than the
  room that the 30 ps leaves once a register's own window is counted
  (lanes' ``rst_n`` reach registers 34 ps apart in the tile, so those
  registers have 13 ps either side). The estimate itself was right within
  3 ps on a fixed routing.
- A delay buffer adds 1.8 to 2.3 times as much at SS as at FF, while some
  registers need the two corners moved in another ratio: the best chain
  for one lane register left 34.6 ps (65.8 ps before).
- Delays on the crossing registers took setup at the top below zero in
  the trials (-20.5 to -28.6 ps after a pass), where the signed-off layout
  has +16.3 ps, and the swaps in the final stage can move a register by 5
  to 10 ps only.

Closing it needs the balance done where the wires no longer move: either
an ECO that routes only the nets it changes (the router rerouted the whole
block around kept wires in run record 009), or the tree stage setting each
group of crossing registers against its partners before the first route,
with the ECO then leaving clock nets alone.

5. Figures
==========

The signed-off top of run record 011 is unchanged: crossing pairs up to
64.3 ps at SS and 48.1 ps at FF (flat timing), 66.1 ps by the crossing
registers' windows. The best trial (3) reached 49.4 ps by the same
measure, on a database that fails setup and slew, and was not taken. The
item stays open in ``signoff/pending`` (``flat:cross_skew``).

6. The committed flow with the step off
=======================================

With ``NLPC_TOP_CROSS`` unset, the two ECO passes and the final stage of
this commit were run again on the route stage's database of run record 011
in a scratch work folder (8 threads). The first pass's database, the
second pass's ``5_route.odb``, and the final ``6_final.odb``, DEF and
netlist are byte for byte those of the signed-off top; the extraction
differs only in its date line, and the GDS only in the date fields of its
172 library and structure records. The final stage made the same three
swaps as in run record 011, and the crossing swaps reported themselves
off. (A first run of this check stopped at the end of its first pass,
whose database was already written, because ``eco.tcl`` was edited while
the pass read it; the second pass and the final stage were then run on
that database.) So the signed-off layout still comes from the committed
flow, and its sign-off of run record 011 stands.
