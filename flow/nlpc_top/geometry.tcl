# ============================================================================
# geometry.tcl         Tile array position shared by the floorplan scripts
# ============================================================================

# Reads the die and the nlpc_tile abstract and sets ::plan, so that pins,
# macros and the grid agree on where the array lies.

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set ::plan(die_width)    [microns [[[ord::get_db_block] getDieArea] xMax]]
set ::plan(die_height)   [microns [[[ord::get_db_block] getDieArea] yMax]]
set ::plan(margin)       $::env(NLPC_CORE_MARGIN)
set ::plan(row_height)   0.270

set tile_master [[ord::get_db] findMaster nlpc_tile]
set ::plan(tile_width)   [microns [$tile_master getWidth]]
set ::plan(tile_height)  [microns [$tile_master getHeight]]
set ::plan(column_pitch) [snap_up [expr {$::plan(tile_width) + $::env(NLPC_COLUMN_CHANNEL)}] $::env(NLPC_TILE_X_GRID)]
set ::plan(array_x)      [snap_up [expr {$::plan(margin) + $::env(NLPC_WEST_ROOM)}] $::env(NLPC_TILE_X_GRID)]
set ::plan(array_east)   [expr {$::plan(array_x) + 7 * $::plan(column_pitch) + $::plan(tile_width)}]
set ::plan(north_y)      [snap_down [expr {$::plan(die_height) - $::plan(margin) - $::env(NLPC_NORTH_ROOM) - $::plan(tile_height)}] $::plan(row_height)]
set ::plan(south_y)      [snap_down [expr {$::plan(north_y) - $::env(NLPC_ROW_CHANNEL) - $::plan(tile_height)}] $::plan(row_height)]
