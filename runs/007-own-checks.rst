=================================
007 Mutants and the Own Checks
=================================

1. Mutants
==========

``signoff run signoff/nlpc_top.toml --only mutants`` caught 29 of 30 mutants
over all modules and 18 of 20 in control logic, after the conflict run was
made to start each trial on an even ``hclk`` edge and to require exactly 7
refused offsets (the write's own edge and swap stages 1 to 6). Three
mutants survived, as listed in the following table.

======================================= =========================================================
Survivor                                Outcome
======================================= =========================================================
``scan_en`` stuck at 0 in the top's     Open. The net is named after ``g_lane[0].u_tile.scan_en``
``test_enable`` (the OR of ``scan_en``  but feeds every clock gate of the top. It shows only with
and ``test_mode``)                      ``scan_en`` 1 and ``test_mode`` 0, which the specification
                                        leaves undefined, and a run in that state would fail the
                                        gate-level simulation of the scan netlist
Beat-index compare of lane 10, beat 3,  Killed by the load cut in the ``core_reset`` run
stuck at 1
Lane 12 ``coef_strobe`` reset lost      Killed by the load cut in the ``core_reset`` run
======================================= =========================================================

The two shadow-register mutants can't be seen in functional mode, since the
shadow set is read only through a copy from a set armed by a full load. The
``core_reset`` run therefore also cuts a load by ``rst_n`` at each of 24
``clk`` offsets after the LOAD address phase, copies every tile's shadow set
into its active set with one ``test_mode`` edge, and checks that every lane
took the same set of beats and that the beats taken only grow with the
offset. On the RTL the beats 0001, 0011, 0111 and 1111 appear at offsets 12
to 15. The tool draws the same mutants from the RTL's text before and after
the change. With the load cut in the ``core_reset`` run, the mutant run at commit
89080b0 caught 29 of 30 over all modules and 20 of 20 in control logic,
and coverage stood at 99.4% of lines and 97.4% of branches.

2. Four-state reset check
=========================

``scripts/four_state.sh`` runs both synthesized netlists in Icarus with cell
models generated at run time from the TT Liberty files. Both resets are
applied at their minimum lengths from power-up and again in mid-traffic,
with ``in_data``, ``scan_in`` and idle AHB inputs held at X. Result:
4STATE PASS, 378 ``clk`` and 149 ``hclk`` samples, 0 unknown. With the AHB
slave's fabric reset cut in a copy of the netlist it fails (739 unknown
samples, exit 1).

3. Scan shift
=============

``scripts/scan_shift.sh`` traces each chain in the scan netlist and shifts
random bits through it in Icarus. It was run on the clock-tree databases of
both levels (not yet on routed ones). The chains are listed in the following
table.

================== ======= ============ ========
Chains             Stages  Polarity     Errors
================== ======= ============ ========
Tile               1,530   true         0
Top 0 to 15        1,530   true         0
Top 16             1,929   inverted     0
Top 17             2,207   inverted     0
Top 18 (``hclk``)  95      inverted     0
================== ======= ============ ========

With one flop left out of the tile's chain it fails (824 of 1,658 bits
wrong, exit 1). The top run takes about an hour, so it belongs to the full
build, not to CI. Flat timing (``scripts/flat_timing.tcl``) has not run,
because the top is not routed.
