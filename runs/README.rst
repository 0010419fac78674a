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
