=================================
007 Mutants and the Own Checks
=================================

1. Mutants
==========

``signoff run signoff/nlpc_top.toml --only mutants`` caught 29 of 30 mutants
over all modules and 18 of 20 in control logic, after the conflict run was
made to start each trial on an even ``hclk`` edge and to require exactly 7
refused offsets (the write's own edge and swap stages 1 to 6). The
survivors are listed in the following table. None is an RTL fault, and no
port-level run of the bench can show them.

======================================= =========================================================
Survivor                                Reason
======================================= =========================================================
``scan_en`` stuck at 0 in a lane's      Matters only with ``scan_en`` 1 and ``test_mode`` 0, which
clock-gate test enable                  shifts the chains; the scan shift simulation drives that
                                        leg on the netlist
Beat-index compare of lane 10, beat 3,  Beat 3 always overwrites its shadow bits after beats 0 to
stuck at 1                              2, before a set can be armed, and the shadow is read only
                                        by a copy from an armed set
Lane 12 ``coef_strobe`` reset lost      One extra shadow write during a core reset, of the beat
                                        that would arrive anyway; a core reset disarms the set
======================================= =========================================================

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
