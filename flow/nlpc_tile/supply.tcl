# =============================================================================
# supply.tcl           Supply pins of cells added since the grid
# =============================================================================

# Buffers from port buffering and timing repair come without supply
# connections. The grid's global connection rules are kept in the database.
global_connect
