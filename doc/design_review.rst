===========================
Scilly-NLPC Plan Review
===========================

1. Findings
===========

The plan was reviewed against the requirements by working concrete cases
through it. Every finding below was fixed in the plan before the RTL was
written, and the specification carries each fix. The table gives the failing
case, its severity, the fix and the test or run that covers it. Runs of the
top-level testbench are named by their plusargs. A run marked *layout* needs a
placed or routed database and is not available before layout.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The active set sits behind a clock gate opened only by the copy
       strobe. A core reset clears the swap flags, so the gate stays shut and
       the old set stays in service. A valid flag gated by the previous
       stage's valid stays high through an input gap.
     - high
     - Gates in front of reset flip-flops are also enabled by the reset.
       Valid and swap flags run on the free clock. The copy enable is valid
       and swap of the same word.
     - ``test=swap`` (reset after a swap, outputs equal 64 times the level;
       input gaps with a marker in flight); gate simulation from random
       starts (*layout*)
   * - R2
     - With ``rst_n`` low and ``clk`` stopped, an AHB transfer waits for an
       acknowledge that never comes. With ``clk`` running, a request raised
       just before the reset is executed by the freshly reset core.
     - high
     - ``rst_n`` has its own synchronizer into ``hclk``. While it shows
       reset, transfers end with ERROR and a waiting transfer withdraws its
       request. Each side waits to see the other's handshake signal low once
       after its own reset.
     - ``test=core_reset`` (``rst_n`` swept over a transfer in 1.25 ns
       steps, ``clk`` running and stopped, access right after release)
   * - R3
     - A synchronized fabric reset keeps the slave in reset for the first
       address phase after release, and that write is lost with OKAY.
     - medium
     - ``hresetn`` is released synchronously as AHB-Lite defines it, with no
       synchronizer on its release.
     - ``test=fabric_reset`` (write and read in the first cycle after release)
   * - R4
     - An armed set cannot be withdrawn, so a framer that marks once per
       configuration puts a stale set into service.
     - medium
     - A request while a set is armed disarms it and loads the new set.
       Requests are refused only while a swap is in flight. A marker beats a
       request at the same edge.
     - ``test=swap`` (reload before a marker), ``test=conflict`` (marker
       swept over 30 cycles around a LOAD write, including the same edge)
   * - R5
     - A window register beside the tile drives a first-stage tile
       flip-flop over a few um, which misses hold at FF if the tile's
       registers are clocked late, and the top's check against the tile's
       Liberty reads better than flat timing.
     - medium
     - Tile budgets cover hold (inputs change from 0 ps, outputs hold
       60 ps). Tile views are written one corner per session without a
       driving cell on the clock. The top's tree is balanced to the routed
       tile's insertion delay, and the top's registers on crossing paths
       are then set against the clock windows of the tile registers behind
       each port by ECO passes.
     - flat timing of the whole block at SS and FF, both modes (*layout*)
   * - R6
     - With one source point per bump at a 50 um pitch, the top's own drop
       exceeds its share.
     - high
     - Each bump is modelled as points along the M9 straps under its pad.
       The 3% is shared as 2.5% for the top and 0.5% for the tile.
     - ``signoff`` ir at both levels and the sum of the two drops
       (*layout*)
   * - R7
     - Tile and die area were underestimated once full scan and growth in
       the flow are counted.
     - medium
     - Tiles of about 52 x 115 um, a die of about 510 x 255 um, recomputed
       from the placed area at the first synthesis.
     - trial placement of both levels and the floorplan check (*layout*)
   * - R8
     - The synchronized core reset cannot reach the far tiles within a
       tile's input budget.
     - low
     - The reset is registered again beside each tile, and that stage
       counts in the reset's release lag.
     - placed timing of the reset distribution (*layout*); ``test=reset_min``
   * - R9
     - A loader read between the read and the write of a read-modify-write
       patches the wrong word.
     - low
     - A read-modify-write is granted as one unit, and every read word is
       registered in the cycle after the read.
     - ``test=ahb`` (coefficient writes during a running load, every word
       read back)

2. Second review
================

A second reading of the plan raised the cases below. Each has a directed
test, and the outcome is recorded.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``hresetn`` falls inside the setup window of the ``hclk`` edge that
       captures a coefficient write. Some bridge flip-flops see the reset
       and others do not, and a request with a mixed payload can be high for
       a whole ``hclk`` period, long enough for the core to execute it.
     - high
     - The fabric side's reset is asserted only once a two-flop synchronized
       copy of ``hresetn`` is low too, so every flip-flop sees it at the same
       edge, and release stays immediate. A request is raised two cycles
       after its last payload capture, and only while that copy shows no
       reset. RTL simulation has no setup window, so the test checks the
       sequence, not metastability.
     - ``test=fabric_reset`` (``hresetn`` falling in each cycle of a write,
       a LOAD and a read, with the master driving other values at that
       edge; SRAM words and registers read back)
   * - S2
     - After a short fabric reset, a new transfer sees the acknowledge low
       before the old transfer's acknowledge has risen, and takes it as its
       own.
     - medium
     - The minimum ``hresetn`` length (16 ``hclk`` periods with ``clk``
       running) covers the longest bridge access, including the acknowledge
       returning low. Request and payload stay unchanged while the request
       is high.
     - ``test=fabric_reset`` (``hresetn`` held for its minimum length from
       each cycle of a transfer, then reads two ``hclk`` cycles after
       release); ``test=reset_min`` (minimum lengths from random starts)

3. Review of the release 1.1 clock plan
=======================================

The clock plan of release 1.1 (specification, sections 6.1 and 6.2) changes
the clocking architecture, so it was reviewed again against the
requirements alone, by working concrete cases through it. The findings are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The tile registers behind one port see the clock from 14 ps before to
       28 ps after their mean at SS, so a top register on a crossing path
       must sit within an 18 ps window. A balance that only adds delay, in
       25 ps stages, towards one target for the whole die lands a leaf
       anywhere up to 25 ps early, and against a partner 28 ps late that
       is 53 ps apart. Spread between tiles adds to it.
     - high
     - The balance target is the latest tile's register arrival, and the
       spine brings the 16 tile pins within 11 ps of each other. The ECO's
       crossing step then sets each crossing register against its own
       partners' windows, with delay cells or a faster driver, and the
       final stage's swaps trim by a flavor, as in release 1.0. Builds A
       and B still missed the 30 ps at SS (48.6 and 35.1 ps): their lane
       reset registers and output capture sat 13 to 29 ps after the middle
       of their windows. Since then, a leaf with crossing registers is
       balanced to the middle of its own registers' partner windows.
     - ``make flat-timing``: crossing skew at SS and FF; run records 016
       (sections 7 and 8) and 017
   * - C2
     - The plan's arrival table assumed 40 ps transitions and a 2.3 fF
       root. Recomputed with the real transitions (70 to 90 ps at the
       level inputs), the port's wire and the inverter's 7.2 fF input, the
       tile pins come to 220 to 248 ps at SS, so the tile registers reach
       446 to 474 ps against the 450 ps target.
     - high
     - The long levels are routed 0.16 um wide, every clock net on M6 and
       M7, and the root stands above the pin. The table now gives the
       arrivals measured on the placed top: tile pins 187 to 198 ps at SS.
     - Clock stage log (spine and tile pin arrivals); run record 016;
       sign-off's clock latency
   * - C3
     - With port delays counted from the ideal clock edge, ``out_data``
       needs the output capture at or below 390 ps at SS.
     - none
     - Not a fault: the port budgets count from the registers' mean clock
       arrival (interface, port budgets), so the 450 ps output delay moves
       with the tree.
     - Sign-off's port budgets and setup at ``out_data``
   * - C4
     - A wire of twice the minimum width (0.064 um) on M6 or M7 breaks the
       kit's width table (0.032, 0.16, 0.288, 0.416 and 0.544 um).
     - medium
     - The wide levels use 0.16 um at 0.08 um spacing.
     - Sign-off's DRC of the routed top
   * - C5
     - An INVx13 driving 59 fF gives 66 ps of transition at SS, over the
       60 ps clock-pin limit.
     - low
     - No change. The 60 ps limit holds at the registers' clock pins at TT,
       which the tree builder's leaves drive. The spine's own transitions
       (45 to 86 ps at SS on the placed top) are held by the cells' 320 ps.
     - Sign-off's clock-pin slew and electrical checks
   * - C6
     - The root 48 um from the ``clk`` pin at x 267.5 costs the weak
       outside driver about 30 ps at SS, and a root moved to the pin makes
       the west tiles 12 ps later than the east ones.
     - medium
     - The ``clk`` pin moved to x 252, under the middle of the tile array,
       with the root right above it.
     - Clock stage log, root input arrival
   * - C7
     - A level-2 cell in the mid channel has branches of 116 and 1 um, so
       the south tile pins see the clock 23 ps after the north ones.
     - medium
     - Level 2 stands in the column channel half way between the rows. The
       site table gives every level's coordinates.
     - Clock stage log, tile pins of both rows
   * - C8
     - 20 ps of hold margin at global route ended at +7.6 ps once routed, a
       movement of 12.4 ps over a 12 ps margin. The ECO's 20 ps is 1.9
       deviations of the movement between two leaves.
     - low
     - The margin at global route is 13 ps. The ECO's is 10 ps, because
       the crossing passes after the last full route repair hold again on
       routes that move by 4.2 ps at most.
     - Hold at FF after each pass; flat timing, hold at FF
   * - C9
     - An SRAM clock tap chosen at SS for 20 ps of input hold leaves the
       inputs 16.5 ps short at FF.
     - none
     - Not a fault: the tap is judged on the worse of both corners.
     - Sign-off's hold at the SRAM inputs at FF

4. Layout outcomes
==================

The findings whose runs need a layout, with what the routed databases of run
record 011 gave (both levels signed off).

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - No.
     - Run
     - Outcome
   * - R5
     - Flat timing of the top with its 16 routed tiles (netlists and
       parasitics of both levels), SS and FF, ``func`` and ``shift``
       (``make flat-timing``)
     - Setup +27.3 ps at SS, hold +7.8 ps at FF in both modes, met. The
       top's own check against the tile's Liberty reads more hold than
       flat timing at FF, as the finding expected; the flat figure is the
       one that counts. The fix's aim that top and tile registers on
       crossing paths agree within 30 ps is met: pairs are at most 27.2 ps
       apart at SS and 24.8 ps at FF (7,760 pairs out, 640 back), after
       three ECO passes that set the crossing registers against their tile
       partners and route only the nets they change, and the final stage's
       swaps (run record 013). Before them the signed-off top of run record
       011 had pairs up to 64.3 ps apart, and the three trials of run
       record 012, whose passes routed the whole block again, reached
       49.4 ps at best.
   * - R6
     - ``signoff`` ir at both levels, bumps as points along the M9 straps
       under each pad; ``make check-ir-sum``
     - Top 1.323% (VDD) and 1.395% (VSS), tile 0.337% and 0.329%; sums
       1.661% and 1.724% against 3% (run record 013).
   * - R7
     - Trial placements of both levels (run records 002 and 006) and the
       floorplan check
     - Tile 55.188 x 105.84 um at 17 pairs (58.1% placed utilization), die
       534.6 x 267.3 um, channels 8.3 and 10.3 um (at most 12 um).
   * - R8
     - Timing of the reset distribution on the routed top: the 16 tiles'
       ``rst_n`` pins, driven by the reset stage beside each tile
       (OpenROAD session on the final database and its extraction);
       ``test=reset_min``
     - Met: setup +323.8 ps at SS (lane 8) and hold +30.1 ps at FF
       (lane 1) at the tile pins; ``test=reset_min`` passes in sign-off's
       bench runs (seeds 3 to 5).
