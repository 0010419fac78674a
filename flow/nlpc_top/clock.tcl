# ============================================================================
# clock.tcl            After the tree: budgets, balance, SRAM clock, repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Spine inverters
# ----------------------------------------------------------------------------

# The spine's levels were placed as buffers, which the tree builder's
# inverter repair leaves alone. Each becomes an inverter of the same pins
# now. Four levels keep the clock's polarity at the tiles.
if {$::env(NLPC_SPINE_INVERTER) ne ""} {
  set inverter [[ord::get_db] findMaster $::env(NLPC_SPINE_INVERTER)]
  if {$inverter eq "NULL"} {
    error "clock: $::env(NLPC_SPINE_INVERTER) is not loaded"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    if {![string match clk_spine_* [$inst getName]]} {
      continue
    }
    $inst setDoNotTouch 0
    if {![$inst swapMaster $inverter]} {
      error "clock: [$inst getName] can't become $::env(NLPC_SPINE_INVERTER)"
    }
    incr swapped
  }
  # Supply pins of cells added before the tree, which the later stages'
  # global connections skip on cells marked against repair
  global_connect
  foreach inst [$block getInsts] {
    if {[string match clk_spine_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  if {$swapped != 15} {
    error "clock: $swapped spine cells, expected the root and levels of 2, 4 and 8"
  }
  puts "clock: $swapped spine cells are $::env(NLPC_SPINE_INVERTER)"
}

# ----------------------------------------------------------------------------
# Tree as built
# ----------------------------------------------------------------------------

# The SDC is read again with the tree built, so that each port budget counts
# from the registers' mean clock arrival.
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
    # The spine's nets are no taps: half of them carry the inverted clock
    if {[$net isDoNotTouch]} {
      return $taps
    }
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
    } elseif {[regexp {^(BUF|HB|INV)} $cell]} {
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

# ----------------------------------------------------------------------------
# Balance: every register of clk on one edge with the tile's registers
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival of the top's registers,
# the port registers must lie within 5% of the period of that mean, and the
# lanes' boundary registers must see the same edge as their tile's registers
# (the tile's clock pin plus NLPC_TILE_INSERTION_PS at the slow corner,
# NLPC_TILE_INSERTION_FAST_PS at the fast one). The tree builder leaves the
# tiles and the leaves below the clock gates up to 250 ps apart across the
# die, and balancing each lane on its own left the lanes 290 ps apart and
# the capture registers off the mean. So every leaf of clk (the register
# pins on one net) and every tile is a group, and each group that is early
# against the latest group of the whole die gets buffers in front of its
# pins, a few at a time, until all agree within NLPC_LANE_SKEW_PS. Wire and
# cell delays scale apart between corners, and a chain of buffers is
# NLPC_CLOCK_STAGE_RATIO times slower at the slow corner than at the fast
# one, so a group whose own leads at the two corners differ by another
# ratio can't meet both. Its lead is the delay at the slow corner that
# leaves it as far off at one corner as at the other: D with
# slow_lead - D = D / ratio - fast_lead.
set ::tile_insertion(slow) $::env(NLPC_TILE_INSERTION_PS)
set ::tile_insertion(fast) $::env(NLPC_TILE_INSERTION_FAST_PS)
set stage_ratio $::env(NLPC_CLOCK_STAGE_RATIO)
set tolerance  $::env(NLPC_LANE_SKEW_PS)
set stage_ps   $::env(NLPC_CLOCK_STAGE_PS)
set stage_master [[ord::get_db] findMaster $::env(NLPC_CLOCK_DELAY_BUFFER)]
set balanced_clock $::env(NLPC_BALANCED_CLOCK)

proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

# Rising clock arrival at a pin, in ps, at one corner: midway between the
# early and the late arrival, as the port budgets count it
proc arrival_at {pin corner} {
  set sum 0.0
  foreach side {min max} {
    set path [find_timing_paths -rise_to $pin -unconstrained -path_delay $side -scenes $corner]
    set sum [expr {$sum + [$path data_arrival_time] * 1e12}]
  }
  return [expr {$sum / 2}]
}

# The clock port above a pin, through buffers and clock gates, or ""
proc root_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Groups: {name {slow fast} {iterms to delay}}. A leaf is the set of
# register clock pins on one net; its arrival is the mean of up to four of
# them. A tile's arrival is its clock pin's plus the tile's insertion delay.
proc clock_groups {clock} {
  set samples [dict create]
  set pins    [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    if {[root_port $iterm] ne $clock} {
      continue
    }
    set key [[$iterm getNet] getName]
    dict lappend pins $key $iterm
    if {![dict exists $samples $key] || [llength [dict get $samples $key]] < 4} {
      dict lappend samples $key $pin
    }
  }
  set groups {}
  dict for {key sampled} $samples {
    set times {}
    foreach corner {slow fast} {
      lappend times [mean [lmap pin $sampled {arrival_at $pin $corner}]]
    }
    lappend groups [list $key $times [dict get $pins $key]]
  }
  foreach tile [get_cells -filter "ref_name == nlpc_tile" *] {
    set inst [sta::sta_to_db_inst $tile]
    set pin [get_pins -of_objects $tile -filter "lib_pin_name == clk"]
    set times {}
    foreach corner {slow fast} {
      lappend times [expr {[arrival_at $pin $corner] + $::tile_insertion($corner)}]
    }
    lappend groups [list [$inst getName] $times [list [$inst findITerm clk]]]
  }
  return $groups
}

proc report_groups {groups label} {
  foreach corner {slow fast} index {0 1} {
    set times [lmap group $groups {lindex $group 1 $index}]
    set sorted [lsort -real -index 1 [lmap group $groups {list [lindex $group 0] [lindex $group 1 $index]}]]
    puts [format "clock: %s %s %d groups, arrival min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
      $label $corner [llength $groups] [tcl::mathfunc::min {*}$times] [mean $times] \
      [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    puts [format "clock: %s %s earliest %s, latest %s" $label $corner \
      [join [lmap entry [lrange $sorted 0 2] {format "%s %.1f" {*}$entry}] ", "] \
      [join [lmap entry [lrange $sorted end-2 end] {format "%s %.1f" {*}$entry}] ", "]]
  }
}

# The clock nets below a net, and the groups (leaf and tile names) on it
proc clock_loads {net} {
  set children {}
  set keys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock]} {
      if {$cell eq "nlpc_tile"} {
        lappend keys [$inst getName]
      }
    } elseif {[regexp {^(BUF|HB|INV)} $cell]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend children $out
      }
    } elseif {[string match ICG* $cell]} {
      set out [[$inst findITerm GCLK] getNet]
      if {$out ne "NULL"} {
        lappend children $out
      }
    } elseif {[$net getName] ni $keys} {
      lappend keys [$net getName]
    }
  }
  return [list $children $keys]
}

# Least lead of any group below a net; 1e30 where there is none
proc least_lead {net leads} {
  lassign [clock_loads $net] children keys
  set least 1e30
  foreach key $keys {
    if {[dict exists $leads $key]} {
      set least [expr {min($least, [dict get $leads $key])}]
    }
  }
  foreach child $children {
    set least [expr {min($least, [least_lead $child $leads])}]
  }
  dict set ::least_leads [$net getName] $least
  return $least
}

# A chain of count buffers between a net and the given loads
proc insert_chain {net iterms count master x y base} {
  set block [ord::get_db_block]
  for {set stage 0} {$stage < $count} {incr stage} {
    incr ::clock_delay_serial
    set inst [odb::dbInst_create $block $master "clock_delay_${::clock_delay_serial}_${base}"]
    set out [odb::dbNet_create $block "clock_delay_${::clock_delay_serial}_net"]
    $out setSigType CLOCK
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setSourceType TIMING
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    set net $out
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  incr ::clock_delay_added $count
}

# Top down: a net whose every group is early by more than a stage gets a
# chain in front of all its loads, at its driver and of its driver's
# strength, for most of the least lead below it; the groups below are
# measured again before the next round. A leaf group that is still early
# gets its own chain beside its registers. Chains make up 80% of a lead at
# NLPC_CLOCK_STAGE_PS a stage, so that the rounds approach the target from
# below: a group that ends up late can't be mended.
proc delay_below {net groups leads} {
  set least [dict get $::least_leads [$net getName]]
  if {$least >= 1e29} {
    return
  }
  # The spine carries the tiles, which set the target
  if {[$net isDoNotTouch]} {
    lassign [clock_loads $net] children keys
    foreach child $children {
      delay_below $child $groups $leads
    }
    return
  }
  lassign [clock_loads $net] children keys
  set count [expr {int(0.8 * $least / $::stage_ps)}]
  if {$count >= 1} {
    set driver [driver_of $net]
    # Below a clock gate the chain goes ahead of the gate, so that the
    # gate's enable is timed against the edge its registers see
    if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
      set clock_pin [$gate findITerm CLK]
      lassign [$clock_pin getAvgXY] found x y
      regsub -all {[/.\[\]\\]} [$gate getName] _ base
      insert_chain [$clock_pin getNet] [list $clock_pin] $count $::leaf_master $x $y $base
      return
    }
    set master $::trunk_master
    if {$driver ne ""} {
      lassign [$driver getAvgXY] found x y
      set cell [[$driver getInst] getMaster]
      if {[regexp {^BUF} [$cell getName]]} {
        set master $cell
      }
    } else {
      set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    regsub -all {[/.\[\]\\]} [$net getName] _ base
    insert_chain $net $loads $count $master $x $y $base
    return
  }
  foreach key $keys {
    if {![dict exists $leads $key]} {
      continue
    }
    set rest [dict get $leads $key]
    if {$rest <= $::tolerance} {
      continue
    }
    set iterms [dict get $groups $key]
    set count [expr {max(1, int(0.8 * $rest / $::stage_ps))}]
    regsub -all {[/.\[\]\\]} $key _ base
    # A leaf net that carries registers alone, from a buffer or clock gate
    # of the tree builder, gets its chain ahead of that driver, which keeps
    # driving the leaf as the tree builder sized and placed it. A chain at
    # the leaf's centre drove the whole leaf from its last BUFx4: in the
    # clean build of commit eaf45bb, six such leaves of 8 to 60 registers
    # over 36 to 87 um came out over the 60 ps clock-pin slew, the ECO's
    # slew step split them with group buffers, and their crossing
    # registers ended up to 50 ps from their partners (run record 017).
    set leaf_net [[lindex $iterms 0] getNet]
    set driver [driver_of $leaf_net]
    if {$driver ne "" && ![llength $children] && [llength $iterms] == [llength [lsearch -all -inline -not [lmap iterm [$leaf_net getITerms] {$iterm isOutputSignal}] 1]]} {
      set driver_inst [$driver getInst]
      set cell [[$driver_inst getMaster] getName]
      set input [expr {[string match ICG* $cell] ? [$driver_inst findITerm CLK] : [$driver_inst findITerm A]}]
      if {![$driver_inst isDoNotTouch] && [regexp {^(BUF|INV|ICG)} $cell] && $input ne "NULL"
          && [$input getNet] ne "NULL" && ![[$input getNet] isDoNotTouch]} {
        lassign [$input getAvgXY] found x y
        insert_chain [$input getNet] [list $input] $count $::leaf_master $x $y $base
        incr ::leaf_chains_ahead
        continue
      }
    }
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    insert_chain $leaf_net $iterms $count \
      $::leaf_master [expr {round([mean $xs])}] [expr {round([mean $ys])}] $base
    incr ::leaf_chains_centre
  }
  foreach child $children {
    delay_below $child $groups $leads
  }
}

set ::stage_ps $stage_ps
set ::tolerance $tolerance
set ::leaf_master $stage_master
set ::trunk_master [[ord::get_db] findMaster $::env(NLPC_CLOCK_TRUNK_BUFFER)]
set ::clock_delay_serial 0
set ::clock_delay_added 0
set ::leaf_chains_ahead 0
set ::leaf_chains_centre 0
set root [[$block findBTerm $balanced_clock] getNet]

# Clock wires between channels detour around the tiles, which the
# placement estimate missed by up to 200 ps at the capture registers, so the
# balance reads global-route parasitics and routes each round's changes
set_global_routing_layer_adjustment $::env(NLPC_SIGNAL_LAYERS) $::env(NLPC_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(NLPC_SIGNAL_LAYERS) -clock $::env(NLPC_CLOCK_LAYERS)
global_route -congestion_iterations 30
estimate_parasitics -global_routing

# Arrival at each spine cell's input and at the tile clock pins
set spine_names {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_(spine|line)_} [$inst getName]]} {
    lappend spine_names [$inst getName]
  }
}
# The edge that the clock's rise brings is the earlier one, since the fall
# comes half a period later. Late arrival at the slow corner, early at the
# fast one, as the timer keeps them per pin.
proc edge_arrival {pin side} {
  return [tcl::mathfunc::min [get_property $pin arrival_${side}_rise] [get_property $pin arrival_${side}_fall]]
}
foreach name [lsort $spine_names] {
  set pin [get_pins $name/A]
  puts [format "clock: spine %-24s input at %6.1f ps slow, %6.1f ps fast, slew %5.1f ps" $name \
    [edge_arrival $pin max] [edge_arrival $pin min] \
    [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]]
}
foreach tile [get_cells -filter "ref_name == nlpc_tile" *] {
  set pin [get_pins -of_objects $tile -filter "lib_pin_name == clk"]
  puts [format "clock: tile pin %-30s at %6.1f ps slow, %6.1f ps fast, slew %5.1f ps" [get_full_name $pin] \
    [arrival_at $pin slow] [arrival_at $pin fast] [get_property $pin slew_max_rise]]
}

set groups [clock_groups $balanced_clock]
if {![llength $groups]} {
  error "clock: no register of $balanced_clock found"
}
report_groups $groups before
# The target at each corner is the latest tile's register arrival, so
# that the top is never delayed beyond its tiles. Groups later than it are
# named; a chain can't mend them.
set tile_groups {}
foreach group $groups {
  if {[string match *u_tile [lindex $group 0]]} {
    lappend tile_groups $group
  }
}
if {[llength $tile_groups] != 16} {
  error "clock: [llength $tile_groups] tile groups on $balanced_clock, expected 16"
}
set latest_slow [tcl::mathfunc::max {*}[lmap group $tile_groups {lindex $group 1 0}]]
set latest_fast [tcl::mathfunc::max {*}[lmap group $tile_groups {lindex $group 1 1}]]
puts [format "clock: target %.1f ps at the slow corner, %.1f ps at the fast one" $latest_slow $latest_fast]

# A leaf that holds registers on paths across the tile boundary is set
# against its tile partners, not the latest tile: the specification gives
# each such pair 30 ps, the tiles' clock pins lie up to 12 ps apart, and
# inside a tile the registers behind one port see the clock up to 34 ps
# apart (rst_n, whose coefficient registers behind the clock gates come
# latest). Balanced to the latest tile's mean, the lane reset registers of
# build B (run record 016, section 8) ended 35.1 ps after their earliest
# partners in lane 5 and 21.8 ps before their latest in lane 2. Each such
# register has, at each corner, the window of its partners' arrivals (the
# tile views' port windows, flow/nlpc_top/cross.tcl, moved by the arrival
# at its tile's clock pin), and the leaf's target is the middle of the
# widest reach of its registers' windows, which leaves the worst pair
# nearest zero.
proc register_master {master} {
  return [expr {[$master findMTerm CLK] ne "NULL" && ![$master isBlock]
                && ![string match ICG* [$master getName]]}]
}
source $::env(NLPC_ROOT)/flow/nlpc_top/cross.tcl
set ::cross_reach [cross_windows [read_windows $::env(NLPC_TILE_WINDOWS_SLOW)] \
                     [read_windows $::env(NLPC_TILE_WINDOWS_FAST)]]
puts "clock: [dict size $::cross_reach] registers on paths across the tile boundary"

# Target {slow fast} of a group: its crossing registers' middle, or the
# latest tile where it has none
proc group_target {iterms latest} {
  set lows  {1e30 1e30}
  set highs {-1e30 -1e30}
  set found 0
  foreach iterm $iterms {
    set name [[$iterm getInst] getName]
    if {![dict exists $::cross_reach $name]} {
      continue
    }
    set found 1
    foreach index {0 1} {
      lassign [lindex [dict get $::cross_reach $name] $index] low high
      lset lows $index [expr {min([lindex $lows $index], $low)}]
      lset highs $index [expr {max([lindex $highs $index], $high)}]
    }
  }
  if {!$found} {
    return $latest
  }
  return [list [expr {([lindex $lows 0] + [lindex $highs 0]) / 2.0}] \
               [expr {([lindex $lows 1] + [lindex $highs 1]) / 2.0}]]
}
set crossing_groups 0
foreach group $groups {
  lassign $group name times iterms
  set target [group_target $iterms [list $latest_slow $latest_fast]]
  if {$target ne [list $latest_slow $latest_fast]} {
    incr crossing_groups
    puts [format "clock: crossing group %s at %.1f / %.1f ps, target %.1f / %.1f ps" $name {*}$times {*}$target]
  }
}
puts "clock: $crossing_groups groups hold crossing registers"
foreach group $groups {
  lassign $group name times
  if {[lindex $times 0] > $latest_slow + $tolerance || [lindex $times 1] > $latest_fast + $tolerance} {
    puts [format "clock: late group %s at %.1f / %.1f ps" $name {*}$times]
  }
}
for {set round 1} {$round <= 20} {incr round} {
  set before $::clock_delay_added
  set leads [dict create]
  set members [dict create]
  foreach group $groups {
    lassign $group name times iterms
    lassign $times slow fast
    lassign [group_target $iterms [list $latest_slow $latest_fast]] target_slow target_fast
    set slow_lead [expr {$target_slow - $slow}]
    set fast_lead [expr {$target_fast - $fast}]
    dict set leads $name [expr {($slow_lead + $fast_lead) / (1.0 + 1.0 / $stage_ratio)}]
    dict set members $name $iterms
  }
  set ::least_leads [dict create]
  least_lead $root $leads
  global_route -start_incremental
  delay_below $root $members $leads
  global_route -end_incremental
  set added [expr {$::clock_delay_added - $before}]
  if {!$added} {
    break
  }
  estimate_parasitics -global_routing
  set groups [clock_groups $balanced_clock]
  puts "clock: round $round, $added stages"
  report_groups $groups "round $round"
}
report_groups $groups after
set delayed $::clock_delay_added
puts "clock: $delayed buffers added to balance $balanced_clock"
puts "clock: leaf chains ahead of the leaf's driver $::leaf_chains_ahead, at the leaf's centre $::leaf_chains_centre"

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
    if {![llength $above] || [root_port [lindex [[lindex $above end] getITerms] 0]] ne $root_name} {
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
  # New nets join the global routing only inside an incremental pass; one
  # made outside it crashes the router at the next placement change
  global_route -start_incremental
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
  global_route -end_incremental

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
    global_route -start_incremental
    $input connect $tap
    global_route -end_incremental
    estimate_parasitics -global_routing
    set fast [worst_hold $inputs fast]
    set slow [worst_hold $inputs slow]
    set arrival [get_property [get_pins $sram_name/clk] arrival_max_rise]
    puts [format "clock: tap %-40s SRAM clock %6.1f ps, input hold fast %6.1f slow %6.1f ps" [$tap getName] $arrival $fast $slow]
    global_route -start_incremental
    $input disconnect
    global_route -end_incremental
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
  global_route -start_incremental
  $input connect $chosen
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "clock: $sram_name/clk on its own buffer from [$chosen getName]"
}

# ----------------------------------------------------------------------------
# Scan chains by leaf
# ----------------------------------------------------------------------------

# The leaves are final now, so the top's chains are stitched again with
# neighbors on one leaf (flow/nlpc_top/scan_leaf.tcl)
global_route -start_incremental
source $::env(NLPC_ROOT)/flow/nlpc_top/scan_leaf.tcl
global_route -end_incremental

# The balance moved the mean clock arrival, so the port budgets are read
# again for the database's constraints
source $::env(NLPC_SDC_FILE)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Legalization and timing repair are left to the global-route stage, which
# repairs on the same parasitics. In this session the detailed placer
# crashes once the global router has run (signal 11 in
# GlobalRouter::addDirtyNet), in an incremental pass or not.
