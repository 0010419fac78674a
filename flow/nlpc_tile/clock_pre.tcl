# =============================================================================
# clock_pre.tcl        Tile clock wire model before the tree
# =============================================================================

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# to M6, at about 19 on M5, so the builder balances against that.
set_wire_rc -clock -layer M5
