# ============================================================================
# clock.tcl            After the tree: SRAM clock, budgets, balance, repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock leaf
# ----------------------------------------------------------------------------

# The SRAM gets a clock buffer of its own at its clock pin, which keeps the
# pin's 25 fF off the register leaves. The buffer taps the tree above the
# registers that write and address the SRAM, ahead of their clock gates.
# Each tap whose nearest pin lies within NLPC_SRAM_TAP_REACH_UM is timed in
# turn, from the latest, and the first one that leaves every SRAM
# input NLPC_SRAM_HOLD_MARGIN_PS of hold slack at both corners is kept: the
# SRAM then runs just early enough for its 50 ps hold, with no buffers on
# its 140 write-data and address inputs.
set ::clock_tree_built 1
source $::env(NLPC_SDC_FILE)
estimate_parasitics -placement

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Ungated nets from a register's clock pin up to the clock port, latest
# first. Nets below a clock gate are left out, since the SRAM must see every
# edge.
proc taps_above {net} {
  set taps {}
  while {$net ne "NULL"} {
    lappend taps $net
    if {[llength [$net getBTerms]]} {
      return $taps
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return {}
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $cell]} {
      set taps {}
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $cell]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

proc worst_hold {pins corner} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay min -to $pins -scenes $corner -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set margin     $::env(NLPC_SRAM_HOLD_MARGIN_PS)
set reach      $::env(NLPC_SRAM_TAP_REACH_UM)
set buffer_master [[ord::get_db] findMaster $::env(NLPC_SRAM_CLOCK_BUFFER)]
foreach entry $::sram_clock_pins {
  lassign $entry sram_pin root_name
  set sram [$sram_pin getInst]
  set sram_name [$sram getName]
  lassign [$sram_pin getAvgXY] found sram_x sram_y

  # Taps on the way to the registers that drive the SRAM's inputs
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $sram_name] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend inputs $pin
    }
  }
  set taps [dict create]
  foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set above [taps_above [$iterm getNet]]
    if {![llength $above] || [[lindex [[lindex $above end] getBTerms] 0] getName] ne $root_name} {
      continue
    }
    foreach net $above {
      set driver [driver_of $net]
      if {$driver ne "" && ![dict exists $taps $net]} {
        dict set taps $net [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
      }
    }
  }
  if {![dict size $taps]} {
    error "clock: no ungated tap on $root_name above the registers that drive $sram_name"
  }
  set taps [lsort -stride 2 -index 1 -real -decreasing $taps]

  # Buffer beside the clock pin, in the room west of the macro
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block $buffer_master "${sram_name}_clock_leaf"]
  regsub -all {[/.\[\]]} "${sram_name}_clock_leaf" _ buffer_name
  set buffer_net [odb::dbNet_create $block "${buffer_name}_net"]
  $buffer_net setSigType CLOCK
  $buffer setLocation [expr {round($sram_x - 2.0 * $dbu)}] [expr {round($sram_y)}]
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  [$buffer findITerm Y] connect $buffer_net
  $sram_pin connect $buffer_net
  set input [$buffer findITerm A]

  set chosen ""
  foreach {tap tap_arrival} $taps {
    set distance 1e30
    foreach iterm [$tap getITerms] {
      lassign [$iterm getAvgXY] found x y
      set distance [expr {min($distance, (abs($x - $sram_x) + abs($y - $sram_y)) / double($dbu))}]
    }
    if {$distance > $reach} {
      puts [format "clock: tap %s is %.0f um away, beyond reach" [$tap getName] $distance]
      continue
    }
    $input connect $tap
    estimate_parasitics -placement
    set fast [worst_hold $inputs fast]
    set slow [worst_hold $inputs slow]
    set arrival [get_property [get_pins $sram_name/clk] arrival_max_rise]
    puts [format "clock: tap %-40s SRAM clock %6.1f ps, input hold fast %6.1f slow %6.1f ps" [$tap getName] $arrival $fast $slow]
    $input disconnect
    if {min($fast, $slow) >= $margin} {
      set chosen $tap
      break
    }
    if {![info exists best] || min($fast, $slow) > [lindex $best 1]} {
      set best [list $tap [expr {min($fast, $slow)}]]
    }
  }
  if {$chosen eq "" && ![info exists best]} {
    error "clock: no tap within $reach um of $sram_name"
  }
  if {$chosen eq ""} {
    set chosen [lindex $best 0]
    puts "clock: no tap leaves $margin ps of hold at $sram_name, the best is kept for hold repair"
  }
  $input connect $chosen
  estimate_parasitics -placement
  puts "clock: $sram_name/clk on its own buffer from [$chosen getName]"
}

# ----------------------------------------------------------------------------
# Port budgets from the built tree
# ----------------------------------------------------------------------------

# The SDC was read again above, with the tree built, so each budget now
# counts from the registers' mean clock arrival.

# ----------------------------------------------------------------------------
# Balance against the tile
# ----------------------------------------------------------------------------

# Each lane's boundary registers (window, broadcast and reset) and its
# tile's own registers should see the same edge: the tile's registers sit
# the tile's insertion delay after its clock pin (NLPC_TILE_INSERTION_PS at
# the slow corner, NLPC_TILE_INSERTION_FAST_PS at the fast one). The tree
# builder leaves the tiles, the lanes' clock-gate branches and their free
# registers up to 160 ps apart. Within each lane every group that is early
# (the tile, a clock gate with its registers, or the free registers) gets
# one more buffer in front of its clock pins each round, until all agree
# with the latest within NLPC_LANE_SKEW_PS. Wire and cell delays scale
# apart between corners, so a group's lead is taken as the mean of its
# slow lead and its fast lead scaled to the slow corner.
set ::tile_insertion(slow) $::env(NLPC_TILE_INSERTION_PS)
set ::tile_insertion(fast) $::env(NLPC_TILE_INSERTION_FAST_PS)
set corner_scale [expr {double($::tile_insertion(slow)) / $::tile_insertion(fast)}]
set tolerance $::env(NLPC_LANE_SKEW_PS)
set stage_master [[ord::get_db] findMaster $::env(NLPC_SRAM_CLOCK_BUFFER)]

proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

# Rising clock arrival at a pin, in ps, at one corner
proc arrival_at {pin corner} {
  set side [expr {$corner eq "fast" ? "min" : "max"}]
  set path [find_timing_paths -rise_to $pin -unconstrained -path_delay $side -scenes $corner]
  return [expr {[$path data_arrival_time] * 1e12}]
}

# The clock gate above a register, through buffers, or "" when there is none
proc gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Per lane: group name, arrival at each corner (mean of up to four of its
# registers), clock pins to delay
proc lane_groups {} {
  set samples [dict create]
  set pins    [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane_regs} [[$iterm getInst] getName] -> lane]} {
      continue
    }
    set gate [gate_above $iterm]
    if {$gate eq ""} {
      set key [list $lane "g_lane_${lane}_free"]
      dict lappend pins $key $iterm
    } else {
      set key [list $lane [$gate getName]]
      dict set pins $key [list [$gate findITerm CLK]]
    }
    if {![dict exists $samples $key] || [llength [dict get $samples $key]] < 4} {
      dict lappend samples $key $pin
    }
  }
  set groups [dict create]
  dict for {key sampled} $samples {
    lassign $key lane name
    set times {}
    foreach corner {slow fast} {
      lappend times [mean [lmap pin $sampled {arrival_at $pin $corner}]]
    }
    dict lappend groups $lane [list $name $times [dict get $pins $key]]
  }
  foreach tile [get_cells -filter "ref_name == nlpc_tile" *] {
    set inst [sta::sta_to_db_inst $tile]
    regexp {^g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
    set pin [get_pins -of_objects $tile -filter "lib_pin_name == clk"]
    set times {}
    foreach corner {slow fast} {
      lappend times [expr {[arrival_at $pin $corner] + $::tile_insertion($corner)}]
    }
    dict lappend groups $lane [list [$inst getName] $times [list [$inst findITerm clk]]]
  }
  return $groups
}

proc report_lanes {groups label} {
  foreach corner {slow fast} index {0 1} {
    set worst 0.0
    foreach lane [lsort -integer [dict keys $groups]] {
      set times [lmap group [dict get $groups $lane] {lindex $group 1 $index}]
      set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
      set worst [expr {max($worst, $spread)}]
      puts [format "clock: %s %s lane %2d spread %6.1f ps: %s" $label $corner $lane $spread \
        [join [lmap group [dict get $groups $lane] {format "%s %.1f" [lindex [split [regsub {/u_icg$} [lindex $group 0] ""] /] end] [lindex $group 1 $index]}] ", "]]
    }
    puts [format "clock: %s %s worst lane spread %.1f ps" $label $corner $worst]
  }
}

set groups [lane_groups]
report_lanes $groups before
set delayed 0
for {set round 1} {$round <= 12} {incr round} {
  set added 0
  dict for {lane members} $groups {
    set latest_slow [tcl::mathfunc::max {*}[lmap group $members {lindex $group 1 0}]]
    set latest_fast [tcl::mathfunc::max {*}[lmap group $members {lindex $group 1 1}]]
    foreach group $members {
      lassign $group name times iterms
      lassign $times slow fast
      set lead [expr {(($latest_slow - $slow) + ($latest_fast - $fast) * $corner_scale) / 2}]
      if {$lead <= $tolerance} {
        continue
      }
      regsub -all {[/.\[\]\\]} $name _ base
      set stage [odb::dbInst_create $block $stage_master "${base}_clock_delay_$round"]
      set stage_net [odb::dbNet_create $block "${base}_clock_delay_${round}_net"]
      $stage_net setSigType CLOCK
      set first [lindex $iterms 0]
      lassign [$first getAvgXY] found x y
      $stage setLocation $x $y
      $stage setPlacementStatus PLACED
      $stage setSourceType TIMING
      [$stage findITerm A] connect [$first getNet]
      [$stage findITerm Y] connect $stage_net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $stage_net
      }
      incr added
    }
  }
  if {!$added} {
    break
  }
  incr delayed $added
  estimate_parasitics -placement
  set groups [lane_groups]
}
report_lanes $groups after
puts "clock: $delayed buffers added to balance the lanes"

# The balance moved the mean clock arrival, so the port budgets are read
# again before repair
source $::env(NLPC_SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The platform bars every *xp* cell, the delay cells among them. Hold repair
# may use them: one HB cell does the work of several buffers.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

repair_timing_helper -max_buffer_percent $::env(NLPC_MAX_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
