==========
Run Record
==========

1. Runs
=======

Each run that decided something is listed in the following table, with a
record of its own where it changed the design or the flow. Slack is at SS
with 5% OCV and the specification's uncertainty, from the flow's own reports
after the stage named. Cells are logic cells (no taps or fill).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - 001
     - ``nlpc_tile``
     - synthesis, 20 pairs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 28,939
     - 3,598 (cells)
   * - 002
     - ``nlpc_tile``
     - placement, 20 pairs
     - +30.5
     - 0
     - n/a
     - n/a
     - n/a
     - 27,934
     - 6,350 (core)
   * - 003
     - ``nlpc_tile``
     - clock tree, 20 pairs
     - +12.4
     - 0
     - +2.9 (SS), +1.2 (FF)
     - n/a
     - n/a
     - 28,975
     - 6,350 (core)

   * - 004
     - ``nlpc_tile``
     - final, 17 pairs
     - +24.6
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 25,144
     - 5,498 (core)
   * - 006
     - ``nlpc_top``
     - clock tree (not converged)
     - -73.3 (fresh session)
     - n/a
     - -55.6 (FF)
     - n/a
     - n/a
     - 12,550 placed
     - 142,900 (die)
   * - 008
     - ``nlpc_top``
     - tree, balanced on global-route parasitics
     - +18.4 (flow)
     - 0
     - +19.6 (flow, 20 ps margin)
     - 0
     - n/a
     - 19,953 placed
     - 142,899 (die)
   * - 008
     - ``nlpc_top``
     - routed, sign-off before ECO
     - +39.3
     - 0
     - -49.5 (SS), -34.1 (FF)
     - 0
     - 0 (router)
     - 19,953
     - 142,899 (die)

   * - 009
     - ``nlpc_top``
     - routed, ECO trial on the previous placement
     - -41.0
     - n/a
     - -9.8 (FF)
     - 0
     - 0 (router)
     - n/a
     - 142,899 (die)
   * - 009
     - ``nlpc_top``
     - rebuilt, two ECO passes, full sign-off
     - -125.6
     - -408.7
     - -5.1 (FF, shift)
     - 0
     - 0
     - 21,688
     - 142,899 (die)
   * - 010
     - ``nlpc_top``
     - gates at the leaves, ECO repairs on global route, full sign-off
     - +16.3
     - 0
     - +13.9 (FF)
     - 0
     - 0
     - 25,194
     - 142,899 (die)
   * - 011
     - ``nlpc_top``
     - threshold-voltage swaps in the final stage, SIGNOFF PASS
     - +16.3
     - 0
     - +13.9 (FF)
     - 0
     - 0
     - 25,194
     - 142,899 (die)

   * - 012
     - ``nlpc_top``
     - crossing registers set against the tile by ECO, three trials (not
       taken; worst distance to a tile partner 49.4 ps at best)
     - -24.2 (best trial)
     - n/a
     - +4.7 (FF, best trial)
     - n/a
     - n/a
     - n/a
     - 142,899 (die)

   * - 013
     - ``nlpc_top``
     - three crossing passes that route only their changes, final swaps,
       SIGNOFF PASS, flat crossing skew 27.2 ps
     - +32.0
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 25,525
     - 142,899 (die)
   * - 014
     - both
     - clean build from an empty folder, ``make signoff``; SIGNOFF PASS at
       both levels and with ``--release``; layout equal to 013's
     - +32.0
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 25,525
     - 142,899 (die)
   * - 015
     - ``nlpc_top``
     - global route, test pins at the shift period (trial B)
     - -38.1
     - -62
     - -59.3 (FF)
     - 0
     - n/a
     - 35,438 (with taps)
     - 142,899 (die)
   * - 016
     - ``nlpc_top``
     - clock tree on release 1.0's placement, spine trial D: tile pins
       187 to 198 ps, groups 430.5 ps (SS)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 14,475
     - 142,899 (die)
   * - 016
     - ``nlpc_top``
     - global route, spine, own placement, BUFx2 hold cells (1,603)
     - -396.0 (clock gate enables)
     - -1,767
     - +13.0 (FF)
     - 0
     - n/a
     - 31,684 (with taps)
     - 142,899 (die)
   * - 016
     - ``nlpc_top``
     - global route, spine, own placement, HB hold cells (498)
     - -393.8 (clock gate enables)
     - -1,834
     - +12.4 (FF)
     - 0
     - n/a
     - 30,515 (with taps)
     - 142,899 (die)
   * - 016
     - ``nlpc_top``
     - build A to GDS, sign-off (FAIL: grid, ir, record), flat crossing
       skew 48.6 ps
     - +46.5
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 21,576
     - 142,899 (die)
   * - 016
     - ``nlpc_top``
     - build B to GDS (HB hold cells, ECO margin 10 ps), sign-off less
       DRC, LVS, coverage, mutants and record: 25 passed; flat crossing
       skew 35.1 ps
     - +31.0
     - 0
     - +10.6 (FF)
     - 0
     - not run
     - 16,872
     - 142,899 (die)
   * - 017
     - ``nlpc_top``
     - global route, crossing leaves balanced to their partners' windows
       (trial E and clean build 1, the same tree), 512 hold cells
     - -374.2 (clock gate enables)
     - -1,678
     - +12.7 (FF)
     - 0
     - n/a
     - 30,588 (with taps)
     - 142,899 (die)
   * - 017
     - ``nlpc_top``
     - clean build 1 (eaf45bb) to GDS, ``make signoff`` from an empty
       folder: tile SIGNOFF PASS, top 29 passed and ``record`` failed;
       flat crossing skew 40.6 ps
     - +27.5
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 17,048
     - 142,899 (die)
   * - 017
     - ``nlpc_top``
     - clean build 2 (97cfe76) to GDS, ``make signoff`` from an empty
       folder: tile SIGNOFF PASS; top 29 passed with ``record`` failed on
       release 1.0's figures, then SIGNOFF PASS in the recording run;
       flat crossing skew 27.3 ps
     - +24.2
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 17,109
     - 142,899 (die)
   * - 017
     - ``nlpc_top``
     - global route, trial G after the release: the framer's capture
       leaves balanced to the register mean; framer hold buffers 233
       against 250, not kept
     - n/a
     - n/a
     - +10.5 (FF, inputs)
     - 0
     - n/a
     - n/a
     - 142,899 (die)
   * - 017
     - ``nlpc_top``
     - trial H after the release, to GDS without sign-off: no balance
       chain above leaves with neither crossing nor port registers; 83
       balance buffers fewer, setup lost, not kept
     - +9.8
     - 0
     - +9.3 (FF)
     - 0
     - 0 (router)
     - 17,039
     - 142,899 (die)
   * - 018
     - ``nlpc_top``
     - clean build 4 (c9c3b9a) to GDS, ``make signoff`` from an empty
       folder in one run of 4 hours 17 minutes: SIGNOFF PASS at both
       levels with ``record``; databases equal clean build 3's
     - +24.2
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 17,109
     - 142,899 (die)
   * - 019
     - ``nlpc_top``
     - clean build 5, first run (de18b3c, RTL mended at 65a1e1a) to GDS,
       ``make signoff`` from an empty folder: SIGNOFF PASS at the tile;
       top 29 passed, ``record`` failed on setup slack
     - +3.4
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 17,204
     - 142,899 (die)
   * - 019
     - ``nlpc_top``
     - trial of the final stage's setup swaps on a copy of that run's
       filled database: 21 RVT cells to LVT
     - +20.3 (flow)
     - 0
     - +7.8 (FF)
     - n/a
     - n/a
     - 17,204
     - 142,899 (die)
   * - 019
     - ``nlpc_top``
     - clean build 5, second run (0f809f1, with those swaps) to GDS,
       ``make signoff`` on the same folder from the clock tree: SIGNOFF
       PASS at both levels with ``record``, every own check passed;
       ``runs/signoff.csv`` recorded from it
     - +20.3 (flow), +21.0 (sign-off)
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 17,204
     - 142,899 (die)

2. Records
==========

* ``001-first-synthesis.rst``: cell counts at the first synthesis and the
  choice of ``NUM_PAIRS``.
* ``002-tile-placement.rst``: tile outline from the placed area, and the
  adder map.
* ``004-tile-routing.rst``: outline at 17 pairs, clock wire model, output
  hold, and the first full sign-off of the routed tile.
* ``005-tile-signoff.rst``: the tile's full sign-off run, SIGNOFF PASS.
* ``006-top-clock-tree.rst``: top placement on the tile's views and the
  first clock tree, which did not converge.
* ``007-own-checks.rst``: mutant survivors, the four-state reset check and
  the scan shift simulation.
* ``008-top-tree-balance.rst``: the top's tree balanced on one target and
  on global-route parasitics, the routed top's sign-off, the ECO attempt
  and the flat timing.
* ``009-top-eco.rst``: causes of the routed top's misses, the grid halo,
  the test pins in synthesis, the gate split and the ECO in two passes; the
  rebuilt top's sign-off and own checks.
* ``010-top-gates-eco.rst``: clock gates moved to their leaves, the
  ``in_valid`` enable tree, the ECO's repairs on global-route parasitics and
  hold in both modes; the trials, the tap cells, and the sign-off of the
  top with setup and hold met.
* ``011-top-vt-swaps.rst``: same-footprint threshold-voltage swaps for the
  last slew pin and the late port registers, and the top's SIGNOFF PASS.
* ``012-top-crossing-trials.rst``: the tile's clock windows, the ECO's
  crossing step and the final stage's crossing swaps, and three trials that
  did not reach 30 ps.
* ``013-top-crossing-passes.rst``: clock arrivals moved by the full
  route, the ECO's incremental route mode, three crossing passes, the
  final stage's wider swap rule, and the top's SIGNOFF PASS with the
  crossing registers within 30 ps of their tile partners.
* ``014-clean-signoff-build.rst``: the clean build from an empty folder
  with ``make signoff``, the hand-off parts on the same build, and the
  release runs of version 1.0.
* ``015-top-cells-and-test-pins.rst``: the top's cells by origin, its hold
  buffers by launching and capturing group, and two trials of a shift-period
  budget for the test pins, judged at global route.
* ``016-top-clock-spine.rst``: the top's clock spine, its trials at the
  clock tree and global route against release 1.0, the hold cells and
  margins, the SRAM read data's hold buffers and the scan shift in
  Verilator.

* ``017-release-1.1.rst``: crossing leaves balanced to the middle of
  their partners' windows, the scan-flop flavor swap for slew, the framer
  inputs' hold read again, clean build 1 of release 1.1 and why its
  crossing skew is missed, the fix in clean build 2, the recording of
  ``runs/signoff.csv`` from it, the release runs of version 1.1, and
  trials G and H on the framer's capture leaves and on the chains above
  leaves without crossing or port registers, clean build 3 at the
  release commit, which passed at both levels over two sessions, and the
  sign-off build's order of parts on a built folder.
* ``018-scan-x-and-clean-build-4.rst``: the four-state scan shift of the
  tile's chain and the top's own chains, the tile views read against the
  corrected flow notes, the wires that an incremental route changes, and
  clean build 4.
* ``019-armed-at-acceptance-and-clean-build-5.rst``: ARMED ending at the
  edge that accepts a marker and its test, the SLVT share on both final
  databases, clean build 5 of the mended RTL in two runs, the final
  stage's setup swaps, and the recording of ``runs/signoff.csv`` from the
  second run.
