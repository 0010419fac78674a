# ============================================================================
# cross.tcl            Registers on paths across the tile boundary
# ============================================================================

# Shared by the ECO (flow/nlpc_top/eco.tcl, step 2b) and the final stage's
# swaps (flow/nlpc_top/vt.tcl). A top register whose data reaches a tile
# input, or comes from a tile output, through combinational cells pairs
# with the tile registers behind that port. The tile's view session writes,
# for each corner, each port's window: the earliest and latest clock arrival
# of those registers inside the tile (flow/nlpc_tile/views.tcl). The
# specification has the two ends of each pair see the clock within 30 ps.
# Needs arrival_at {pin corner} and register_master {master} from the
# caller.

proc read_windows {file} {
  if {![file exists $file]} {
    error "cross: no tile windows in $file"
  }
  set windows [dict create]
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[llength $line] != 6 || ![string is double -strict [lindex $line 3]]
        || ![string is double -strict [lindex $line 5]]} {
      close $handle
      error "cross: unparsed line in $file: $line"
    }
    lassign $line port direction count low mean high
    dict set windows $port [list $low $high]
  }
  close $handle
  if {![dict size $windows]} {
    error "cross: no window in $file"
  }
  return $windows
}

# Registers whose data reaches a net through combinational cells (back) or
# that a net's data reaches (forward)
proc cross_registers {net way} {
  set found {}
  set seen [dict create]
  set todo [list $net]
  while {[llength $todo]} {
    set current [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      set output [$iterm isOutputSignal]
      if {($way eq "back") != $output} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      if {[register_master $master]} {
        # Forward, only a register's data pin pairs it with the tile
        if {$way eq "back" || [[$iterm getMTerm] getName] eq "D"} {
          lappend found [$inst getName]
        }
        continue
      }
      foreach other [$inst getITerms] {
        set wanted [expr {$way eq "back" ? [$other isInputSignal] : [$other isOutputSignal]}]
        if {$wanted && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
          lappend todo [$other getNet]
        }
      }
    }
  }
  return $found
}

# Worst distance of a register, delayed by {slow fast} ps, to the ends of
# its windows
proc cross_distance {entry delays} {
  set worst 0.0
  foreach index {0 1} {
    lassign [lindex $entry $index] arrival low high
    set moved [expr {$arrival + [lindex $delays $index]}]
    set worst [expr {max($worst, $high - $moved, $moved - $low)}]
  }
  return $worst
}

# Each crossing register's window at each corner, {{low high} {low high}}
# (slow, fast): the tile windows of the ports that it pairs with, moved by
# the clock arrival at each tile's clock pin
proc cross_windows {slow_windows fast_windows} {
  set block [ord::get_db_block]
  set windows(slow) $slow_windows
  set windows(fast) $fast_windows
  set cross [dict create]
  set tiles 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "nlpc_tile"} {
      continue
    }
    incr tiles
    set clock_pin [get_pins [$inst getName]/clk]
    foreach corner {slow fast} {
      set tile_base($corner) [arrival_at $clock_pin $corner]
    }
    foreach iterm [$inst getITerms] {
      set port [[$iterm getMTerm] getName]
      if {[$iterm getNet] eq "NULL" || [string match scan_* $port] || $port in {clk test_mode}
          || ![dict exists $windows(slow) $port]} {
        continue
      }
      if {![dict exists $windows(fast) $port]} {
        error "cross: port $port has a slow window and no fast one"
      }
      set way [expr {[$iterm isOutputSignal] ? "forward" : "back"}]
      foreach name [cross_registers [$iterm getNet] $way] {
        set entry {}
        foreach corner {slow fast} index {0 1} {
          lassign [dict get $windows($corner) $port] low high
          set low  [expr {$tile_base($corner) + $low}]
          set high [expr {$tile_base($corner) + $high}]
          if {[dict exists $cross $name]} {
            lassign [lindex [dict get $cross $name] $index] old_low old_high
            set low  [expr {min($low, $old_low)}]
            set high [expr {max($high, $old_high)}]
          }
          lappend entry [list $low $high]
        }
        dict set cross $name $entry
      }
    }
  }
  if {!$tiles || ![dict size $cross]} {
    error "cross: $tiles tiles and [dict size $cross] crossing registers found"
  }
  return $cross
}
