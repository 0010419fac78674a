# ============================================================================
# floorplan.tcl        Die size from the tile abstract and strip area
# ============================================================================

# The die is sized here, ahead of initialize_floorplan, which then reads
# DIE_AREA and CORE_AREA. Tiles are packed against the north edge, so the
# south strip takes what the 2:1 outline leaves below them.

set block [ord::get_db_block]
set db    [ord::get_db]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set tile_master [$db findMaster nlpc_tile]
set sram_master [$db findMaster fakeram_256x128]
if {$tile_master eq "NULL" || $sram_master eq "NULL"} {
  error "floorplan: nlpc_tile or fakeram_256x128 has no LEF"
}
set tile_width  [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set sram_width  [um [$sram_master getWidth]]

set row_height   0.270
set margin       $::env(NLPC_CORE_MARGIN)
set column_gap   $::env(NLPC_COLUMN_CHANNEL)
set row_gap      $::env(NLPC_ROW_CHANNEL)
set west_room    $::env(NLPC_WEST_ROOM)
set north_room   $::env(NLPC_NORTH_ROOM)
set sram_room    $::env(NLPC_SRAM_PIN_ROOM)
set strip_min    $::env(NLPC_SOUTH_STRIP_MIN)
set strip_fill   $::env(NLPC_SOUTH_STRIP_DENSITY)

set column_pitch [snap_up [expr {$tile_width + $column_gap}] $::env(NLPC_TILE_X_GRID)]
set array_width  [expr {7 * $column_pitch + $tile_width}]

# ----------------------------------------------------------------------------
# South strip area
# ----------------------------------------------------------------------------

# Input capture and output capture are the cells on the framer and
# pulse-shaper ports; the south-row window registers are the even lanes'.
set strip_cells [dict create]
foreach port [$block getBTerms] {
  if {![regexp {^(in|out)_} [$port getName]]} {
    continue
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach term [$net getITerms] {
    dict set strip_cells [[$term getInst] getName] [$term getInst]
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\\?\[(\d+)\\?\][./]u_lane_regs} [$inst getName] -> lane] && $lane % 2 == 0} {
    dict set strip_cells [$inst getName] $inst
  }
}

set strip_area 0.0
dict for {name inst} $strip_cells {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set strip_area [expr {$strip_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set strip_need [snap_up [expr {max($strip_min, $strip_area / ($array_width * $strip_fill))}] $row_height]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Height from the strip and two tile rows; width is twice that, and the east
# column takes the rest. A column too narrow for the SRAM and its input
# buffers makes the die taller.
set east_need [expr {$column_gap + $sram_room + $sram_width}]
set height [snap_up [expr {2 * $margin + $strip_need + 2 * $tile_height + $row_gap + $north_room}] [expr {2 * $row_height}]]
set width_need [expr {2 * $margin + $west_room + $array_width + $east_need}]
if {2 * $height < $width_need} {
  set height [snap_up [expr {$width_need / 2}] [expr {2 * $row_height}]]
}
set width [expr {2 * $height}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

set east_width  [expr {$width - $margin - ($margin + $west_room + $array_width)}]
set strip_height [expr {$height - 2 * $margin - 2 * $tile_height - $row_gap - $north_room}]

puts "floorplan: tile [format %.3f $tile_width] x [format %.3f $tile_height] um, column pitch [format %.3f $column_pitch] um"
puts "floorplan: south strip cells [dict size $strip_cells], area [format %.1f $strip_area] um2, needs [format %.2f $strip_need] um"
puts "floorplan: die [format %.3f $width] x [format %.3f $height] um, aspect [format %.4f [expr {$width / $height}]]"
puts "floorplan: south strip about [format %.2f $strip_height] um, east column [format %.2f $east_width] um"
