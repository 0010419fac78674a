# ============================================================================
# supply.tcl           Supply pins of cells added after the grid
# ============================================================================

# Port buffers and repair buffers come without supply connections; the
# grid's global connection rules are kept in the database.
global_connect
