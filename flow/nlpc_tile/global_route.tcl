# =============================================================================
# global_route.tcl     Tile repair margins at global route
# =============================================================================

# The flow repairs setup and hold on global-route parasitics at both
# corners. Sign-off picks its own mean-arrival register one corner at a
# time, so setup keeps 20 ps and hold 10 ps, as after the tree.
set ::env(SETUP_SLACK_MARGIN) 20
set ::env(HOLD_SLACK_MARGIN)  10
