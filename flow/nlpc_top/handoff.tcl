# ============================================================================
# handoff.tcl          Top abstract and pin order for integration
# ============================================================================

read_db $::env(RESULTS_DIR)/6_final.odb
set out $::env(HANDOFF_DIR)

write_abstract_lef -bloat_occupied_layers $out/nlpc_top.lef

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

# One line a pin, by edge and then along it: west and east from south to
# north, south and north from west to east
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] <= [$die xMin]} {
        set edge west
        set along $y
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set along $y
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
        set along $x
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
        set along $x
      } else {
        error "handoff: [$bterm getName] is not on the die edge"
      }
      lappend rows [list $edge $along [$bterm getName] [$bterm getIoType] \
        [[$box getTechLayer] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
}

set handle [open $out/nlpc_top_pins.csv w]
puts $handle "edge,order,pin,direction,layer,x_um,y_um"
foreach edge {north east south west} {
  set order 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name direction layer x y
    puts $handle [format "%s,%d,%s,%s,%s,%.3f,%.3f" $edge $order $name $direction $layer $x $y]
    incr order
  }
}
close $handle
puts "handoff: [llength $rows] pins"
