# =============================================================================
# clock.tcl            Tile timing repair after the clock tree
# =============================================================================

# The port budgets count from the mean clock arrival at the tile's
# registers, so the constraints are read again once the tree is built and
# before the flow repairs setup and hold at both corners.
set ::clock_tree_built 1
read_sdc $::env(NLPC_SDC_FILE)
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Sign-off loads one corner a session, and its mean-arrival register then
# differs from the one chosen here with both corners loaded. At the first
# tree that moved the slow output budget 15 ps earlier, so setup is repaired
# to 20 ps. Hold keeps 10 ps for the flat timing of the whole block.
repair_timing -setup_margin 20 -hold_margin 10 -repair_tns 100
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
