# ============================================================================
# report.tcl           Placed floorplan figures, worst paths and picture
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(NLPC_GEOMETRY_TCL)

set block  [ord::get_db_block]
set report [open $::env(NLPC_REPORT) w]

proc line {text} {
  puts $text
  puts $::report_channel $text
}
set ::report_channel $report

# ----------------------------------------------------------------------------
# Outline and channels
# ----------------------------------------------------------------------------

set tiles {}
set sram ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    nlpc_tile       { lappend tiles $inst }
    fakeram_256x128 { set sram $inst }
  }
}

set xs {}
set ys {}
foreach tile $tiles {
  lappend xs [microns [[$tile getBBox] xMin]]
  lappend ys [microns [[$tile getBBox] yMin]]
}
set xs [lsort -real -unique $xs]
set ys [lsort -real -unique $ys]
set column_gap [expr {[lindex $xs 1] - [lindex $xs 0] - $::plan(tile_width)}]
set row_gap    [expr {[lindex $ys 1] - [lindex $ys 0] - $::plan(tile_height)}]
set sram_box   [$sram getBBox]

line [format "%-28s %.3f x %.3f um (aspect %.4f)" "die" $::plan(die_width) $::plan(die_height) \
  [expr {$::plan(die_width) / $::plan(die_height)}]]
line [format "%-28s %.3f x %.3f um, %d placed" "tile" $::plan(tile_width) $::plan(tile_height) [llength $tiles]]
line [format "%-28s %.3f um" "column channel" $column_gap]
line [format "%-28s %.3f um" "row channel" $row_gap]
line [format "%-28s %.3f um" "south strip" [expr {[lindex $ys 0] - $::plan(margin)}]]
line [format "%-28s %.3f um" "east column" [expr {$::plan(die_width) - $::plan(margin) - $::plan(array_east)}]]
line [format "%-28s %.3f %.3f %s" "SRAM origin, orientation" [microns [$sram_box xMin]] [microns [$sram_box yMin]] [$sram getOrient]]

# ----------------------------------------------------------------------------
# Cells and strip utilization
# ----------------------------------------------------------------------------

# Areas by strip: south strip below the south row, mid channel between the
# rows, column channels between tiles, east column beside the array.
set south_top [lindex $ys 0]
set mid_low   [expr {[lindex $ys 0] + $::plan(tile_height)}]
set mid_high  [lindex $ys 1]
foreach zone {south mid columns east} {
  set cell_area($zone) 0.0
  set cells($zone) 0
}
set zone_area(south)   [expr {($::plan(die_width) - 2 * $::plan(margin)) * ($south_top - $::plan(margin))}]
set zone_area(mid)     [expr {($::plan(array_east) - $::plan(margin)) * ($mid_high - $mid_low)}]
set zone_area(columns) [expr {7 * $column_gap * 2 * $::plan(tile_height)}]
set zone_area(east)    [expr {($::plan(die_width) - $::plan(margin) - $::plan(array_east)) * ($::plan(die_height) - $::plan(margin) - $south_top) \
  - [microns [$sram_box getDX]] * [microns [$sram_box getDY]]}]

set cell_count 0
set tap_count  0
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    incr tap_count
    continue
  }
  incr cell_count
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set total_area [expr {$total_area + $area}]
  lassign [$inst getLocation] x y
  set x [microns $x]
  set y [microns $y]
  if {$y < $south_top} {
    set zone south
  } elseif {$x >= $::plan(array_east)} {
    set zone east
  } elseif {$y >= $mid_low && $y < $mid_high} {
    set zone mid
  } else {
    set zone columns
  }
  set cell_area($zone) [expr {$cell_area($zone) + $area}]
  incr cells($zone)
}

line [format "%-28s %d (%.1f um2), %d taps" "top cells after placement" $cell_count $total_area $tap_count]
foreach zone {south mid columns east} {
  line [format "%-28s %6d cells %8.1f of %8.1f um2, %5.1f%%" "utilization $zone" $cells($zone) \
    $cell_area($zone) $zone_area($zone) [expr {100.0 * $cell_area($zone) / $zone_area($zone)}]]
}

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement
line [format "%-28s %.1f ps" "WNS setup, slow" [sta::worst_slack -max -corner slow]]
line [format "%-28s %.1f ps" "TNS setup, slow" [sta::total_negative_slack -max -corner slow]]
line [format "%-28s %.1f ps" "WNS hold, fast" [sta::worst_slack -min -corner fast]]

# Each path is named by the crossing it makes: a port, a tile pin, the
# SRAM or a top register at either end.
proc place_of {pin} {
  set name [get_full_name $pin]
  if {[sta::Pin_is_top_level_port $pin]} {
    regexp {^([a-z_]+)} $name -> port
    return "port $port"
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  switch $cell {
    nlpc_tile       { return "tile" }
    fakeram_256x128 { return "SRAM" }
  }
  if {[regexp {u_lane_regs} $name]} {
    return "lane register"
  }
  return "top register"
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return "none"
  }
  return [get_name $clock]
}

# Worst path of each kind, one path per endpoint
proc by_kind {title side corner} {
  line ""
  line $title
  set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set kinds [dict create]
  foreach path $paths {
    set kind "[place_of [get_property $path startpoint]] -> [place_of [get_property $path endpoint]]"
    set launch  [clock_name [get_property $path startpoint_clock]]
    set capture [clock_name [get_property $path endpoint_clock]]
    if {$launch ne $capture} {
      append kind " ($launch to $capture)"
    }
    set slack [get_property $path slack]
    if {![dict exists $kinds $kind]} {
      dict set kinds $kind [list $slack 0 [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    if {$slack < 0} {
      dict set kinds $kind [lreplace [dict get $kinds $kind] 1 1 [expr {[lindex [dict get $kinds $kind] 1] + 1}]]
    }
  }
  dict for {kind figures} $kinds {
    lassign $figures slack failing from to
    line [format "  %-46s worst %8.1f ps, %5d failing, %s -> %s" $kind $slack $failing $from $to]
  }
}

by_kind "Setup by crossing, slow corner:" max slow
by_kind "Hold by crossing, fast corner (clocks still ideal):" min fast

line ""
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/3_9_nlpc_worst.rpt
close $report

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/M3" visible true
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area [list 0 0 $::plan(die_width) $::plan(die_height)] -width 1000 $::env(NLPC_IMAGE)
