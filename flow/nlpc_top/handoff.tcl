# ============================================================================
# handoff.tcl          Top abstract and pin order for integration
# ============================================================================

read_db $::env(RESULTS_DIR)/6_final.odb
set out $::env(HANDOFF_DIR)

write_abstract_lef -bloat_occupied_layers $out/nlpc_top.lef

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

# One line a port bit, with its position along its edge: west and east
# from south to north, south and north from west to east. in_data and
# out_data come first, each by index, which is the neighbors' order
# (symbol index ascending, x before y, I before Q, LSB first). The other
# ports follow by edge and along it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set buses {}
set others {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "handoff: $name has [llength $boxes] pin shapes, not one"
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
    set along [expr {$y - [$die yMin]}]
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
    set along [expr {$y - [$die yMin]}]
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
    set along [expr {$x - [$die xMin]}]
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
    set along [expr {$x - [$die xMin]}]
  } else {
    error "handoff: $name is not on the die edge"
  }
  set row [list $name [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] \
    [expr {double($along) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  if {[regexp {^(in_data|out_data)\[(\d+)\]$} $name -> bus bit]} {
    lappend buses [list $bus $bit $row]
  } else {
    lappend others [list [lsearch {north east south west} $edge] $along $row]
  }
}
if {[llength $buses] != 256 + 640} {
  error "handoff: [llength $buses] in_data and out_data bits, not 896"
}

set handle [open $out/nlpc_top_pins.csv w]
puts $handle "pin,direction,edge,layer,along_um,x_um,y_um"
set rows {}
foreach item [lsort -index 0 [lsort -integer -index 1 $buses]] {
  lappend rows [lindex $item 2]
}
foreach item [lsort -integer -index 0 [lsort -integer -index 1 $others]] {
  lappend rows [lindex $item 2]
}
foreach row $rows {
  puts $handle [format "%s,%s,%s,%s,%.3f,%.3f,%.3f" {*}$row]
}
close $handle
puts "handoff: [llength $rows] port bits in nlpc_top_pins.csv"
