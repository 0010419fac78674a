# ============================================================================
# clock.tcl            After the tree: SRAM clock, budgets, balance, repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM on the register tree
# ----------------------------------------------------------------------------

# Each SRAM clock pin joins the leaf net of the nearest register that the
# tree clocks straight from clk, with no clock gate on the way, so that the
# SRAM is clocked like the registers around it.
proc ungated_root {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

foreach entry $::sram_clock_pins {
  lassign $entry sram_pin root_name
  lassign [$sram_pin getAvgXY] found sram_x sram_y
  set leaf ""
  set nearest 1e30
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$distance < $nearest && [ungated_root [$iterm getNet]] eq $root_name} {
      set nearest $distance
      set leaf [$iterm getNet]
    }
  }
  if {$leaf eq ""} {
    error "clock: no ungated register on $root_name for [[$sram_pin getInst] getName]"
  }
  $sram_pin connect $leaf
  puts "clock: [[$sram_pin getInst] getName]/clk on [$leaf getName], [format %.1f [expr {$nearest / 1000.0}]] um from a register"
}

# ----------------------------------------------------------------------------
# Port budgets from the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(NLPC_SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance against the tile
# ----------------------------------------------------------------------------

# Registers at the tile boundary should see the clock as late as the tile's
# own registers do: the latency to the tile's clock pin plus the tile's
# insertion delay.
set insertion $::env(NLPC_TILE_INSERTION_PS)
report_worst_slack -max
set tile_sum 0.0
set tiles 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == nlpc_tile" *] -filter "lib_pin_name == clk"] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    continue
  }
  set tile_sum [expr {$tile_sum + $arrival}]
  incr tiles
}
set lane_sum 0.0
set lanes 0
foreach pin [sta::all_registers -clock_pins] {
  if {![string match *u_lane_regs* [get_full_name $pin]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    continue
  }
  set lane_sum [expr {$lane_sum + $arrival}]
  incr lanes
}
if {$tiles && $lanes} {
  set tile_registers [expr {$tile_sum / $tiles + $insertion}]
  set lane_registers [expr {$lane_sum / $lanes}]
  puts [format "clock: tile registers at %.1f ps, lane registers at %.1f ps, offset %.1f ps" \
    $tile_registers $lane_registers [expr {$lane_registers - $tile_registers}]]
} else {
  puts "clock: no tile or lane register arrival found"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
