# =============================================================================
# pins.tcl             Pin queries and ordered edge placement
# =============================================================================

# Named ports in the order given
proc port_names {block args} {
  set names {}
  foreach name $args {
    if {[$block findBTerm $name] eq "NULL"} {
      error "pins: no port $name"
    }
    lappend names $name
  }
  return $names
}

# Bits of a bus, LSB first
proc bus_bits {block bus} {
  set bits {}
  set prefix "$bus\["
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string first $prefix $name] != 0 || [string index $name end] ne "\]"} {
      continue
    }
    set index [string range $name [string length $prefix] end-1]
    if {[string is integer -strict $index]} {
      lappend bits [list $index $name]
    }
  }
  if {![llength $bits]} {
    error "pins: no bus $bus"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Every signal port must be in the list exactly once
proc check_pin_order {block names} {
  set listed [lsort $names]
  if {[llength $listed] != [llength [lsort -unique $listed]]} {
    error "pins: a port is listed twice"
  }
  set signals {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend signals [$bterm getName]
    }
  }
  foreach name [lsort $signals] {
    if {$name ni $listed} {
      error "pins: port $name has no place in the pin order"
    }
  }
}

# Spread pins evenly from first to last (um) along one die edge, each on a
# routing track of the layer. Edges: bottom and top take a vertical layer,
# left and right a horizontal one.
proc place_pins_on_edge {block names edge layer_name first last} {
  set tech  [ord::get_db_tech]
  set layer [$tech findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set die   [$block getDieArea]

  if {$edge in {bottom top}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }

  set width  [ord::dbu_to_microns [$layer getWidth]]
  set length [expr {max(0.24, [$layer getArea] / $width)}]

  set count [llength $names]
  set step  [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0.0}]
  set used  {}

  for {set i 0} {$i < $count} {incr i} {
    set wanted [ord::microns_to_dbu [expr {$first + $i * $step}]]
    set track  [nearest_free_track $tracks $wanted $used]
    lappend used $track
    set along  [ord::dbu_to_microns $track]

    switch $edge {
      bottom { set location [list $along [ord::dbu_to_microns [$die yMin]]] }
      top    { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
      left   { set location [list [ord::dbu_to_microns [$die xMin]] $along] }
      right  { set location [list [ord::dbu_to_microns [$die xMax]] $along] }
    }
    if {$edge in {bottom top}} {
      set size [list $width $length]
    } else {
      set size [list $length $width]
    }

    place_pin -pin_name [lindex $names $i] -layer $layer_name \
      -location $location -pin_size $size -force_to_die_boundary
  }
}

proc nearest_free_track {tracks wanted used} {
  set below [lsearch -sorted -integer -bisect $tracks $wanted]
  set count [llength $tracks]
  for {set offset 0} {$offset < $count} {incr offset} {
    foreach index [list [expr {$below - $offset}] [expr {$below + 1 + $offset}]] {
      if {$index < 0 || $index >= $count} {
        continue
      }
      set track [lindex $tracks $index]
      if {$track ni $used} {
        return $track
      }
    }
  }
  error "pins: no free track left"
}
