# ============================================================================
# macros.tcl           Tile array, coefficient SRAM and lane regions
# ============================================================================

source $::env(NLPC_GEOMETRY_TCL)

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set die_width   $::plan(die_width)
set margin      $::plan(margin)
set row_height  $::plan(row_height)
set halo        $::env(MACRO_ROWS_HALO_Y)

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# Lane 2c sits in the south row of column c, lane 2c+1 above it. Every tile
# stands in R0 with its pins on its south edge.
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "nlpc_tile"} {
    continue
  }
  if {![regexp {g_lane\\?\[(\d+)\\?\][./]u_tile$} [$inst getName] -> lane]} {
    error "macros: tile [$inst getName] is not g_lane\[k\].u_tile"
  }
  dict set tiles $lane $inst
}
if {[dict size $tiles] != 16} {
  error "macros: found [dict size $tiles] tiles, expected 16"
}

set tile_width   $::plan(tile_width)
set tile_height  $::plan(tile_height)
set column_pitch $::plan(column_pitch)
set array_x      $::plan(array_x)
set north_y      $::plan(north_y)
set south_y      $::plan(south_y)

dict for {lane inst} $tiles {
  set column [expr {$lane / 2}]
  set x [expr {$array_x + $column * $column_pitch}]
  set y [expr {$lane % 2 ? $north_y : $south_y}]
  $inst setOrient R0
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

set array_east $::plan(array_east)
puts "macros: tiles at x [format %.3f $array_x] + c * [format %.3f $column_pitch], y [format %.3f $south_y] and [format %.3f $north_y]"
puts "macros: column channel [format %.3f [expr {$column_pitch - $tile_width}]] um, row channel [format %.3f [expr {$north_y - $south_y - $tile_height}]] um, south strip [format %.3f [expr {$south_y - $margin}]] um"

# ----------------------------------------------------------------------------
# Coefficient SRAM
# ----------------------------------------------------------------------------

# Flush with the east core edge, pins facing west, centred on the mid
# channel so that the loader's broadcast leaves between the two rows. The
# y grid puts its M4 pins on M4 tracks.
set srams [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend srams $inst
  }
}
if {[llength $srams] != 1} {
  error "macros: found [llength $srams] fakeram_256x128, expected 1"
}
set sram        [lindex $srams 0]
set sram_width  [expr {double([[$sram getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[$sram getMaster] getHeight]) / $dbu}]
set mid_channel [expr {($north_y + $south_y + $tile_height) / 2}]
set sram_x      [snap_down [expr {$die_width - $margin - $sram_width}] 0.054]
set sram_y      [snap_down [expr {$mid_channel - $sram_height / 2}] 2.160]
$sram setOrient R0
$sram setLocation [dbu $sram_x] [dbu $sram_y]
$sram setPlacementStatus FIRM

puts "macros: SRAM at [format %.3f $sram_x] [format %.3f $sram_y], [format %.3f [expr {$sram_x - $array_east}]] um west of it for its input buffers and the east logic"

# ----------------------------------------------------------------------------
# Lane register regions
# ----------------------------------------------------------------------------

# Each lane's window, broadcast and reset registers go in a band across
# its tile's south edge: the top of the south strip for the south row, the
# top of the mid channel for the north row. The band's depth follows the
# lane's register area.
set lane_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\\?\[(\d+)\\?\][./]u_lane_regs} [$inst getName] -> lane]} {
    dict lappend lane_cells $lane $inst
  }
}

set fill     $::env(NLPC_LANE_REGION_DENSITY)
set deepest  [expr {$north_y - $south_y - $tile_height - 2 * $halo}]
dict for {lane inst} $tiles {
  if {![dict exists $lane_cells $lane]} {
    error "macros: lane $lane has no g_lane\[$lane\].u_lane_regs cells"
  }
  set area 0.0
  foreach cell [dict get $lane_cells $lane] {
    set master [$cell getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set depth [snap_up [expr {max(4 * $row_height, $area / ($tile_width * $fill))}] $row_height]
  if {$depth > $deepest} {
    puts "macros: lane $lane registers want [format %.2f $depth] um, the channel gives [format %.2f $deepest]"
    set depth $deepest
  }

  # Sides on the site grid, or the legalizer leaves edge cells overhanging
  set left  [snap_up [expr {double([lindex [$inst getLocation] 0]) / $dbu}] 0.054]
  set right [snap_down [expr {$left + $tile_width}] 0.054]
  set top   [expr {double([lindex [$inst getLocation] 1]) / $dbu - $halo}]
  set region [odb::dbRegion_create $block "lane_regs_$lane"]
  $region setRegionType $::env(NLPC_LANE_REGION_TYPE)
  odb::dbBox_create $region [dbu $left] [dbu [expr {$top - $depth}]] [dbu $right] [dbu $top]
  set group [odb::dbGroup_create $region "lane_regs_$lane"]
  foreach cell [dict get $lane_cells $lane] {
    $group addInst $cell
  }
  puts "macros: lane $lane, [llength [dict get $lane_cells $lane]] cells, [format %.1f $area] um2 in [format %.2f $tile_width] x [format %.2f $depth] um"
}
