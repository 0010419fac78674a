# ============================================================================
# eco.tcl              Routed top: clock slew, port skew and hold by ECO
# ============================================================================

# Reads a routed database (NLPC_ECO_INPUT), extracts it as the final stage
# does, and on those parasitics:
#   0. moves each clock gate whose enable has less than NLPC_ECO_GATE_SLACK_PS
#      of setup slack to the leaves of its subtree;
#   1. gives leaves whose register clock pins exceed NLPC_ECO_CLOCK_SLEW_PS
#      at the slow corner the largest clock driver where their registers lie
#      within NLPC_ECO_CLOCK_GROUP_SPAN_UM, else a buffer beside each group
#      of their registers;
#   2. delays each leaf that clocks registers on port paths and runs more
#      than NLPC_ECO_SKEW_TOLERANCE_PS ahead of the mean clock arrival;
#   2b. delays each leaf of registers on paths across the tile boundary
#      that runs ahead of the tile registers at the other end (cross);
#   3. repairs hold in both modes (NLPC_ECO_HOLD_MARGIN_PS,
#      NLPC_ECO_SHIFT_HOLD_MARGIN_PS);
#   4. after a global route, on its parasitics, repairs slew and capacitance
#      (margin NLPC_ECO_SLEW_MARGIN, percent, and wires of at most
#      NLPC_ECO_MAX_WIRE_UM) and setup (NLPC_ECO_SETUP_MARGIN_PS).
# NLPC_ECO_STEPS picks the steps of a pass (top.mk runs two, and with the
# crossing passes on, three more).
# Only new and resized cells move; then the block is routed again from
# global routing on (NLPC_ECO_ROUTE=full), or only the nets that the pass
# changed are routed, beside the kept wires of all others
# (NLPC_ECO_ROUTE=incremental, for the steps cross and hold alone). Writes
# NLPC_ECO_OUTPUT, extracted again for a report of what the ECO left.

source $::env(SCRIPTS_DIR)/load.tcl
# NLPC_ECO_INPUT and NLPC_ECO_OUTPUT name the databases in the results
# folder, NLPC_ECO_STEPS the steps of this pass (gate slew skew cross design
# setup hold)
set steps $::env(NLPC_ECO_STEPS)
foreach step $steps {
  if {$step ni {gate slew skew cross design setup hold}} {
    error "eco: unknown step '$step'"
  }
}
# The incremental route keeps every wire that the pass does not touch, so
# that clock arrivals outside its changes stay where the pass measured them.
# A full route moved clock pins whose tree the pass left alone by up to
# 29 ps (standard deviation 7.4 ps) between the two passes of run record
# 011; routing only the changed nets moved them by at most 4.2 ps (run
# record 013). Steps that repair on the global route's parasitics (design,
# setup) or rebuild the tree (gate, slew, skew) need the full route.
set route_mode [expr {[info exists ::env(NLPC_ECO_ROUTE)] ? $::env(NLPC_ECO_ROUTE) : "full"}]
if {$route_mode ni {full incremental}} {
  error "eco: unknown route mode '$route_mode'"
}
if {$route_mode eq "incremental"} {
  foreach step $steps {
    if {$step ni {cross hold}} {
      error "eco: step '$step' needs the full route"
    }
  }
}
load_design $::env(NLPC_ECO_INPUT) 5_route.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# The flow's stages bar these cells (the platform's *xp* among them); the
# ECO's repairs must too
set_dont_use $::env(DONT_USE_CELLS)

set_global_routing_layer_adjustment $::env(NLPC_SIGNAL_LAYERS) $::env(NLPC_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(NLPC_SIGNAL_LAYERS) -clock $::env(NLPC_CLOCK_LAYERS)

proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

# The extractor orders every wire of the block in the database as it reads
# it (all 25,934 routed nets of the signed-off top re-encoded), and the
# detailed router, given those wires to keep, found 351,790 violations a
# third of the way through its first pass (run record 013). A pass that
# keeps wires therefore does not extract: it reads the extraction that the
# pass before it wrote of its database, in that pass's session after the
# database was written.
if {$route_mode eq "incremental"} {
  set input_spef $::env(RESULTS_DIR)/[file rootname $::env(NLPC_ECO_INPUT)]_after.spef
  if {![file exists $input_spef]} {
    error "eco: no extraction of the input database in $input_spef"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $input_spef
  }
} else {
  eco_extract [file rootname $::env(NLPC_ECO_OUTPUT)]_before
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# The port budgets count from the registers' mean clock arrival, which the
# tree stage fixed by a reference register; the ECO moves clock arrivals, and
# by the route stage that register ran 27 ps ahead of the mean. The SDC is
# read again, as sign-off reads it, so that the budgets count from the
# register nearest the mean of this database (run record 010).
source $::env(NLPC_SDC_FILE)

# The flow's constraints leave scan_en and test_mode free (NLPC_TEST_PINS_FREE),
# so that the flow buffers their nets, and time them against clk's 1 ns,
# which a net across the die does not meet (sign-off times them at the
# shift period of 10 ns). The ECO holds them at 0 as sign-off's functional
# mode does; the scan inputs' paths are timed in that mode too.
set_case_analysis 0 [get_ports {scan_en test_mode}]
source /opt/signoff/sdc.tcl

proc arrival_at {pin corner} {
  set sum 0.0
  foreach side {min max} {
    set path [find_timing_paths -rise_to $pin -unconstrained -path_delay $side -scenes $corner]
    set sum [expr {$sum + [$path data_arrival_time] * 1e12}]
  }
  return [expr {$sum / 2}]
}

# Clock pin slew in ps, the larger edge at the worse corner
proc clock_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Registers split where they leave a gap of more than GAP, first along x
# and then along y, as clock_pre.tcl splits clock gates
proc split_by_gap {items index gap} {
  set clusters {}
  set current {}
  set last ""
  foreach item [lsort -integer -index $index $items] {
    set value [lindex $item $index]
    if {$last ne "" && $value - $last > $gap} {
      lappend clusters $current
      set current {}
    }
    lappend current $item
    set last $value
  }
  if {[llength $current]} {
    lappend clusters $current
  }
  return $clusters
}
# A new buffer and its output net, numbered past any that an earlier pass
# left under the same name
proc eco_buffer {prefix master {type CLOCK}} {
  set block [ord::get_db_block]
  if {![info exists ::eco_count($prefix)]} {
    set ::eco_count($prefix) 0
  }
  # Names that this session found in the database stay taken even once
  # their cells are gone, so that no new cell passes for an old one
  while 1 {
    set name "${prefix}_[incr ::eco_count($prefix)]"
    if {[$block findInst $name] eq "NULL" && [$block findNet ${name}_net] eq "NULL"
        && ![dict exists $::before $name]} {
      break
    }
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType $type
  $inst setSourceType TIMING
  return [list $inst $net]
}

proc split_by_span {items limit} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set length [expr {max($width, $height)}]
  if {$length <= $limit} {
    return [list $items]
  }
  set index  [expr {$width >= $height ? 1 : 2}]
  set shares [expr {int(ceil(double($length) / $limit))}]
  set sorted [lsort -integer -index $index $items]
  set size   [expr {int(ceil(double([llength $sorted]) / $shares))}]
  set pieces {}
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    lappend pieces [lrange $sorted $first [expr {$first + $size - 1}]]
  }
  return $pieces
}

proc split_groups {items gap} {
  set groups {}
  foreach column [split_by_gap $items 1 $gap] {
    lappend groups {*}[split_by_gap $column 2 $gap]
  }
  return $groups
}

proc eco_summary {label} {
  set worst 0.0
  set over 0
  foreach pin [sta::all_registers -clock_pins] {
    set slew [clock_slew $pin]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $::env(NLPC_ECO_CLOCK_SLEW_PS)} {
      incr over
    }
  }
  puts [format "eco: %s: worst setup %.1f ps, worst hold %.1f ps, clock pin slew %.1f ps at most (%d over %s ps)" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    $worst $over $::env(NLPC_ECO_CLOCK_SLEW_PS)]
}
eco_summary "before"

# Placement and connections before the changes, to find what moved
proc net_signature {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend terms [list PIN [$bterm getName]]
  }
  return [lsort $terms]
}
set before [dict create]
set fixed [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] in {LOCKED FIRM COVER}} {
    dict set fixed [$inst getName] [$inst getLocation]
  }
}
set signatures [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set signatures [$net getName] [net_signature $net]
}

remove_fillers
if {$route_mode eq "incremental"} {
  # The global router follows the nets that the steps change from here on
  global_route -start_incremental
}

# ----------------------------------------------------------------------------
# 0. Clock gates whose enable arrives late
# ----------------------------------------------------------------------------

# A gate sees the clock a whole subtree before its registers do, so the check
# on its enable closes that much before their data checks. The input
# capture's gate copies lie along the south strip, up to 280 um from
# in_valid, and sign-off found their enables up to 126 ps late (run record
# 009). A gate whose enable has less than NLPC_ECO_GATE_SLACK_PS of setup
# slack is moved to the leaves: a gate of NLPC_ECO_GATE_CELL, on the same
# enable and test enable, goes between each leaf buffer of its subtree and
# that leaf's registers, and the gate itself comes out, its subtree fed from
# its clock net. Each register still passes through one gate and the same
# buffers, so the function stays and its clock arrival moves only by the
# difference of the two gates' delays; each new gate sees the clock only its
# own delay before its registers.

# A cell with no output connected, such as the tree builder's dummy loads
proc dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Nets below a gate's output that clock registers, reached through buffers
# alone (dummy loads aside); none if the gate clocks registers itself or the
# subtree holds any other cell (an inverter, a gate, a tile or the SRAM)
proc gate_leaves {net} {
  set leaves {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set current [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    set registers 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[dummy_load $inst]} {
        continue
      }
      if {[string match BUF* [$master getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend frontier $next
        }
      } elseif {![$master isBlock] && ![string match ICG* [$master getName]]
                && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      } else {
        return {}
      }
    }
    if {$registers} {
      if {[$current getName] eq [$net getName]} {
        return {}
      }
      lappend leaves $current
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Takes off the buffers below a port's net and lays out a tree from the
# port to the loads they fed (see the gate step)
proc build_enable_tree {source} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [$block getDbUnitsPerMicron]
  set bterm [lindex [$source getBTerms] 0]
  set box   [[lindex [$bterm getBPins] 0] getBBox]
  set sx    [expr {([$box xMin] + [$box xMax]) / 2}]

  # The buffer tree below the port, and the loads it feeds
  set buffers {}
  set sinks {}
  set frontier [list $source]
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend frontier [[$inst findITerm Y] getNet]
      } else {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {[llength [$net getBTerms]] > ([$net getName] eq [$source getName] ? 1 : 0)} {
      puts "eco: enable: [$source getName] reaches a port through its buffers, left"
      return
    }
  }
  foreach inst $buffers {
    set out [[$inst findITerm Y] getNet]
    foreach pin {A Y} {
      [$inst findITerm $pin] disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }

  # Groups of loads along x, and the row of the trunk
  set group_span [expr {round($::env(NLPC_ECO_ENABLE_GROUP_UM) * $dbu)}]
  set repeat     [expr {round($::env(NLPC_ECO_ENABLE_REPEAT_UM) * $dbu)}]
  set groups {}
  set current {}
  foreach sink [lsort -integer -index 1 $sinks] {
    if {[llength $current] && [lindex $sink 1] - [lindex $current 0 1] > $group_span} {
      lappend groups $current
      set current {}
    }
    lappend current $sink
  }
  lappend groups $current
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set row [lindex $ys [expr {[llength $ys] / 2}]]

  set trunk_master [$db findMaster $::env(NLPC_ECO_ENABLE_TRUNK_BUFFER)]
  set group_master [$db findMaster $::env(NLPC_ECO_ENABLE_GROUP_BUFFER)]
  lassign [eco_buffer eco_enable $trunk_master SIGNAL] root root_net
  $root setLocation $sx $row
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $source
  [$root findITerm Y] connect $root_net

  # Trunk buffers on each side, each fed by the one before it
  set nodes [dict create 0 $root_net]
  set trunk 0
  foreach group $groups {
    set cx [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    set side  [expr {$cx < $sx ? -1 : 1}]
    set index [expr {int(abs($cx - $sx) / $repeat)}]
    for {set step 1} {$step <= $index} {incr step} {
      set key [expr {$side * $step}]
      if {![dict exists $nodes $key]} {
        lassign [eco_buffer eco_enable $trunk_master SIGNAL] node node_net
        $node setLocation [expr {$sx + $side * $step * $repeat}] $row
        $node setPlacementStatus PLACED
        [$node findITerm A] connect [dict get $nodes [expr {$side * ($step - 1)}]]
        [$node findITerm Y] connect $node_net
        dict set nodes $key $node_net
        incr trunk
      }
    }
    lassign [eco_buffer eco_enable $group_master SIGNAL] buffer group_net
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [dict get $nodes [expr {$side * $index}]]
    [$buffer findITerm Y] connect $group_net
    foreach sink $group {
      [lindex $sink 0] connect $group_net
    }
  }
  puts [format "eco: enable: %s: %d buffers taken off; root, %d trunk and %d group buffers for %d loads" \
    [$source getName] [llength $buffers] $trunk [llength $groups] [llength $sinks]]
}

if {"gate" in $steps} {
  set enables [dict create]
  set gate_limit  $::env(NLPC_ECO_GATE_SLACK_PS)
  set leaf_master [$db findMaster $::env(NLPC_ECO_GATE_CELL)]
  if {$leaf_master eq "NULL"} {
    error "eco: gate: no cell $::env(NLPC_ECO_GATE_CELL)"
  }
  set lowered 0
  set leaf_gates 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set paths [find_timing_paths -to [get_pins [$gate getName]/ENA] -path_delay max]
    if {![llength $paths]} {
      continue
    }
    set slack [expr {[[lindex $paths 0] slack] * 1e12}]
    if {$slack >= $gate_limit} {
      continue
    }
    set nets [dict create]
    foreach pin {CLK ENA SE GCLK} {
      dict set nets $pin [[$gate findITerm $pin] getNet]
    }
    if {"NULL" in [dict values $nets]} {
      puts [format "eco: gate: %s (enable slack %.1f ps) has an open pin, left" [$gate getName] $slack]
      continue
    }
    set out [dict get $nets GCLK]
    set leaf_nets [gate_leaves $out]
    if {![llength $leaf_nets]} {
      puts [format "eco: gate: %s (enable slack %.1f ps) clocks registers itself or other cells, left" \
        [$gate getName] $slack]
      continue
    }
    regsub -all {[/.\[\]\\]} [$gate getName] _ base
    set registers 0
    foreach leaf $leaf_nets {
      set sinks {}
      foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal] || [string match BUF* [[[$iterm getInst] getMaster] getName]]
            || [dummy_load [$iterm getInst]]} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double([llength $sinks]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / double([llength $sinks]))}]
      lassign [eco_buffer ${base}_leaf $leaf_master] copy gated
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      [$copy findITerm CLK] connect $leaf
      [$copy findITerm ENA] connect [dict get $nets ENA]
      [$copy findITerm SE] connect [dict get $nets SE]
      [$copy findITerm GCLK] connect $gated
      foreach sink $sinks {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $gated
      }
      incr registers [llength $sinks]
      incr leaf_gates
    }
    # The gate comes out; its subtree hangs from its clock net
    foreach iterm [$out getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      $iterm disconnect
      $iterm connect [dict get $nets CLK]
    }
    puts [format "eco: gate: %s (enable slack %.1f ps) moved to %d leaves of %d registers" \
      [$gate getName] $slack [llength $leaf_nets] $registers]
    foreach pin {CLK ENA SE GCLK} {
      [$gate findITerm $pin] disconnect
    }
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $out
    incr lowered
    dict set enables [[dict get $nets ENA] getName] 1
  }
  puts "eco: gate: $lowered gates moved to $leaf_gates leaves"

  # An enable that comes from an input port reaches the gates through the
  # repeaters of earlier repairs, which the global router chained along the
  # strip on the lower metals: in_valid crossed 8 of them, at up to 95 ps
  # each, to the input capture's farthest gates, and repair_timing could
  # neither rebuffer nor size its way out (RSZ-0075, run record 010). Such
  # an enable gets a tree laid out from the port: a root buffer, a trunk
  # buffer every NLPC_ECO_ENABLE_REPEAT_UM along the loads' row on either
  # side, and a group buffer for each NLPC_ECO_ENABLE_GROUP_UM of loads.
  set sources [dict create]
  dict for {name unused} $enables {
    set net [$block findNet $name]
    while 1 {
      set driver [net_driver $net]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$driver eq "" && [llength [$net getBTerms]] == 1
        && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
      dict set sources [$net getName] $net
    }
  }
  dict for {name net} $sources {
    build_enable_tree $net
  }
}

# ----------------------------------------------------------------------------
# 1. Clock slew
# ----------------------------------------------------------------------------

if {"slew" in $steps} {
  set slew_limit $::env(NLPC_ECO_CLOCK_SLEW_PS)
  set largest    [$db findMaster $::env(NLPC_ECO_CLOCK_DRIVER)]
  set group_buffer [$db findMaster $::env(NLPC_ECO_CLOCK_GROUP_BUFFER)]
  set buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
               BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
               BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

  set slow_leaves [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    if {[clock_slew $pin] <= $slew_limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict set slow_leaves [[$iterm getNet] getName] [$iterm getNet]
  }
  set upsized 0
  set grouped 0
  set added 0
  dict for {name net} $slow_leaves {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    # Tiles and the SRAM stay where they are on the tree
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    set span 0.0
    if {[llength $sinks]} {
      set xs [lmap sink $sinks {lindex $sink 1}]
      set ys [lmap sink $sinks {lindex $sink 2}]
      set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    }
    # A compact leaf gets a larger driver; a long one, whose slew comes from
    # its wire, a buffer beside each group of its registers
    if {$span <= $::env(NLPC_ECO_CLOCK_GROUP_SPAN_UM) || [llength $sinks] < 2} {
      if {$driver eq "" || [[$driver getMaster] getName] ni $buffers} {
        puts [format "eco: slew: %s (%.0f um) left as it is" $name $span]
        continue
      }
      $driver swapMaster $largest
      incr upsized
      puts [format "eco: slew: %s (%.0f um) driver %s now %s" $name $span [$driver getName] [$largest getName]]
      continue
    }
    set groups {}
    foreach part [split_groups $sinks [expr {round($::env(NLPC_GATE_GAP_UM) * $dbu)}]] {
      lappend groups {*}[split_by_span $part [expr {round($::env(NLPC_ECO_CLOCK_GROUP_SPAN_UM) * $dbu)}]]
    }
    # Where the leaf's driver is the last stage of a balance chain (the
    # clock stage's clock_delay_* buffers) and drives these registers
    # alone, the group buffers take that stage's place on its input net, so
    # that the registers keep the number of stages the balance set them
    # to. Added below the chain, each group buffer made its registers a
    # stage late: in the clean build of commit eaf45bb the lane control
    # registers of two lanes, 65 um apart on one chain, ended up to 50 ps
    # from their tile partners (run record 017).
    set feed $net
    set replaced ""
    if {$driver ne "" && [string match clock_delay_* [$driver getName]] && ![$driver isDoNotTouch]
        && [[$driver getMaster] getName] in $buffers
        && [llength $sinks] == [$net getITermCount] - 1} {
      set input_net [[$driver findITerm A] getNet]
      if {$input_net ne "NULL" && ![$input_net isDoNotTouch]} {
        set feed $input_net
        set replaced $driver
      }
    }
    foreach group $groups {
      incr added
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
      lassign [eco_buffer eco_clock_group $group_buffer] buffer out
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $out
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $out
      }
    }
    incr grouped
    if {$replaced ne ""} {
      set replaced_name [$replaced getName]
      [$replaced findITerm A] disconnect
      [$replaced findITerm Y] disconnect
      odb::dbInst_destroy $replaced
      odb::dbNet_destroy $net
      puts [format "eco: slew: %s (%.0f um, %d registers) %d group buffers in place of %s" \
        $name $span [llength $sinks] [llength $groups] $replaced_name]
      continue
    }
    puts [format "eco: slew: %s (%.0f um, %d registers) %d group buffers" $name $span [llength $sinks] [llength $groups]]
  }
  puts "eco: slew: $upsized leaf drivers sized up, $grouped leaves split by $added buffers"
}

# ----------------------------------------------------------------------------
# 2. Port registers' clock arrival
# ----------------------------------------------------------------------------

# Registers on port paths of clk must lie within the port-skew limit of the
# mean clock arrival. Leaves of such registers that run ahead of the mean
# get a chain of delay buffers for the share of their lead that both
# corners allow, as in the tree stage.
# Port registers are found through the netlist: forward from the data
# inputs and back from the data outputs, through combinational cells.
set skip {clk hclk rst_n scan_en test_mode scan_in* scan_out*}
proc skipped_port {name} {
  foreach pattern $::skip {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc register_master {master} {
  return [expr {[$master findMTerm CLK] ne "NULL" && ![$master isBlock]
                && ![string match ICG* [$master getName]]}]
}
set port_registers [dict create]
set seen [dict create]
set frontier {}
set outward {}
foreach bterm [$block getBTerms] {
  if {[skipped_port [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend frontier [$bterm getNet]
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    lappend outward [$bterm getNet]
  }
}
while {[llength $frontier]} {
  set net [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  if {[dict exists $seen F[$net getName]]} {
    continue
  }
  dict set seen F[$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[register_master $master]} {
      dict set port_registers [$inst getName] 1
    } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend frontier [$out getNet]
        }
      }
    }
  }
}
while {[llength $outward]} {
  set net [lindex $outward end]
  set outward [lrange $outward 0 end-1]
  if {[dict exists $seen B[$net getName]]} {
    continue
  }
  dict set seen B[$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[register_master $master]} {
      dict set port_registers [$inst getName] 1
    } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
          lappend outward [$in getNet]
        }
      }
    }
  }
}
set clk_registers [dict create]
foreach cell [all_registers -clock clk -cells] {
  dict set clk_registers [[sta::sta_to_db_inst $cell] getName] 1
}

set leaves [dict create]
dict for {name unused} $port_registers {
  if {![dict exists $clk_registers $name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  dict set leaves [[$clock_pin getNet] getName] 1
}
puts "eco: skew: [dict size $port_registers] port registers, [dict size $leaves] clk leaves among them"

if {"skew" in $steps} {
  set mean_slow [mean_clock_arrival clk slow]
  set mean_fast [mean_clock_arrival clk fast]
  puts [format "eco: skew: mean clock arrival %.1f ps slow, %.1f ps fast" $mean_slow $mean_fast]
  set tolerance $::env(NLPC_ECO_SKEW_TOLERANCE_PS)
  set ratio     $::env(NLPC_CLOCK_STAGE_RATIO)
  set stage     $::env(NLPC_CLOCK_STAGE_PS)
  set delay_master [$db findMaster $::env(NLPC_CLOCK_DELAY_BUFFER)]
  set chained 0
  set chain_buffers 0
  set spread_slow {}
  dict for {name unused} $leaves {
    set net [$block findNet $name]
    set pins {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK"
          && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend pins $iterm
      }
    }
    if {![llength $pins]} {
      continue
    }
    set slow 0.0
    set fast 0.0
    set xs 0
    set ys 0
    foreach iterm $pins {
      set pin [get_pins [[$iterm getInst] getName]/CLK]
      set slow [expr {$slow + [arrival_at $pin slow]}]
      set fast [expr {$fast + [arrival_at $pin fast]}]
      lassign [$iterm getAvgXY] found x y
      incr xs $x
      incr ys $y
    }
    set count [llength $pins]
    set slow [expr {$slow / $count}]
    set fast [expr {$fast / $count}]
    lappend spread_slow [expr {$slow - $mean_slow}]
    set lead [expr {(($mean_slow - $slow) + ($mean_fast - $fast)) / (1.0 + 1.0 / $ratio)}]
    # A leaf that lags the mean by more than twice the tolerance at the slow
    # corner (a group buffer of the slew step adds a stage) gets the largest
    # clock driver, if a smaller buffer drives it
    if {$slow - $mean_slow > 2 * $tolerance} {
      set driver [net_driver $net]
      if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]
          && [[[$driver getInst] getMaster] getName] ne $::env(NLPC_ECO_CLOCK_DRIVER)} {
        [$driver getInst] swapMaster [$db findMaster $::env(NLPC_ECO_CLOCK_DRIVER)]
        puts [format "eco: skew: leaf %-48s %3d registers, %.1f ps behind the slow mean, driver now %s" \
          $name $count [expr {$slow - $mean_slow}] $::env(NLPC_ECO_CLOCK_DRIVER)]
      }
    }
    if {$lead <= $tolerance} {
      continue
    }
    set stages [expr {max(1, int(round($lead / $stage)))}]
    puts [format "eco: skew: leaf %-48s %3d registers, %.1f / %.1f ps, lead %.1f ps, %d stages" \
      $name $count $slow $fast $lead $stages]
    set driven $net
    for {set index 0} {$index < $stages} {incr index} {
      incr chain_buffers
      lassign [eco_buffer eco_clock_delay $delay_master] buffer out
      $buffer setLocation [expr {$xs / $count}] [expr {$ys / $count}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $driven
      [$buffer findITerm Y] connect $out
      set driven $out
    }
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $driven
    }
    incr chained
  }
  if {[llength $spread_slow]} {
    puts [format "eco: skew: port leaves from %.1f to %.1f ps of the slow mean; %d delayed by %d buffers" \
      [tcl::mathfunc::min {*}$spread_slow] [tcl::mathfunc::max {*}$spread_slow] $chained $chain_buffers]
  }
}

# ----------------------------------------------------------------------------
# 2b. Crossing registers against their tile partners
# ----------------------------------------------------------------------------

# The specification has the top's registers on paths across the tile
# boundary see the clock within NLPC_ECO_CROSS_SKEW_PS of the tile registers
# at the other end. The tree stage balances each tile as a whole, by its
# mean insertion delay, but inside the tile the registers behind one port
# see the clock up to 40 ps apart (the coefficient shadow registers behind
# the clock gates latest), and the port-skew step spreads the top's port
# registers. So each port of the tile has a window: the earliest and latest
# clock arrival, inside the tile, of the registers that its data reaches (an
# input) or comes from (an output), as the tile's view session writes it
# for each corner (NLPC_TILE_WINDOWS_SLOW, NLPC_TILE_WINDOWS_FAST). A top
# register whose data reaches a tile input, or comes from a tile output,
# through combinational cells must see the clock within the limit of that
# window, moved by the clock arrival at the tile's clock pin. Scan and test
# ports are left out, and so are clock gates' enables, since the functional
# mode holds the first still and the second are not register pairs.
#
# On each leaf, the crossing registers are grouped by the delay that centres
# them on their windows (groups at most NLPC_ECO_CROSS_GROUP_PS wide) and
# then by place, as the slew step splits a long leaf (a first trial put each
# chain at the middle of registers of two lanes, and the next pass's slew
# step hung them on group buffers 36 to 72 ps late), and each group gets
# the chain of delay buffers (up to three, of the cells in
# NLPC_ECO_CROSS_DELAY_CELLS) that leaves its worst pair nearest zero at
# both corners, from the delay that each cell adds there, timed in this
# session at the group's registers. A register can only be delayed. The chain may
# not take a register's setup slack below NLPC_ECO_CROSS_SETUP_MARGIN_PS,
# nor a port register further than NLPC_ECO_CROSS_PORT_SKEW_PS after the
# mean clock arrival. Registers clocked through a cell that this pass added
# are left to the next pass, or to the final stage's swaps (see
# cross_fresh). A leaf whose crossing registers run late gets, if it drives
# only registers, the driver of NLPC_ECO_CROSS_DRIVER_CELLS that leaves them
# nearest their partners and keeps its clock-pin slew under
# NLPC_ECO_CLOCK_SLEW_PS. The step runs only where NLPC_ECO_STEPS names it
# (top.mk's NLPC_TOP_CROSS): its trials did not reach the 30 ps (run record
# 012).

# Whether a register's clock comes through a cell that this session added
# (the slew, skew or gate step, or this step): such a path has nets without
# parasitics here, and its arrival reads early. The first trials set chains
# on registers below the slew step's new group buffers, whose wires were
# unseen, and those came out up to 35 ps late once routed; such registers
# are left to the next pass, which sees them extracted.
proc cross_fresh {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {![dict exists $::before [$inst getName]]} {
      return 1
    }
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return 0
    }
  }
  return 0
}

# The delay from a leaf's driver to a register's clock pin at both corners
# (mean of early and late, ps), from the points of its clock paths. Measured
# behind a new chain, whose nets have no parasitics yet, this is the chain's
# own delay: the register's arrival less the driver's, where the driver's
# output and the chain's input see no wire between them in this session
# (the first trial counted the registers' old wire from the driver as well,
# and its chains came out up to 40 ps late once routed).
proc cross_chain_delay {iterm driver_pin} {
  set pin [get_pins [[$iterm getInst] getName]/CLK]
  set result {}
  foreach corner {slow fast} {
    set sum 0.0
    foreach side {min max} {
      set path [find_timing_paths -rise_to $pin -unconstrained -path_delay $side -scenes $corner]
      if {$path eq ""} {
        error "eco: cross: no clock path to [get_full_name $pin]"
      }
      set start ""
      set end ""
      foreach point [get_property $path points] {
        if {[string map {\\ ""} [get_full_name [get_property $point pin]]] eq [string map {\\ ""} $driver_pin]} {
          set start [get_property $point arrival]
        }
        set end [get_property $point arrival]
      }
      if {$start eq ""} {
        error "eco: cross: $driver_pin is not on the clock path to [get_full_name $pin]"
      }
      set sum [expr {$sum + $end - $start}]
    }
    lappend result [expr {$sum / 2}]
  }
  return $result
}

# A chain of buffers of the given cells between a net and some clock pins,
# beside them; returns the buffers
proc cross_chain {net iterms masters} {
  set xs 0
  set ys 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr xs $x
    incr ys $y
  }
  set count [llength $iterms]
  set driven $net
  set buffers {}
  foreach master $masters {
    lassign [eco_buffer eco_cross_delay $master] buffer out
    $buffer setLocation [expr {$xs / $count}] [expr {$ys / $count}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $driven
    [$buffer findITerm Y] connect $out
    set driven $out
    lappend buffers $buffer
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $driven
  }
  return $buffers
}

# Takes a chain out again
proc cross_unchain {net iterms buffers} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  foreach buffer $buffers {
    set out [[$buffer findITerm Y] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
  }
}

source [file join [file dirname [file normalize [info script]]] cross.tcl]
if {"cross" in $steps} {
  set cross_limit  $::env(NLPC_ECO_CROSS_SKEW_PS)
  set group_width  $::env(NLPC_ECO_CROSS_GROUP_PS)
  set setup_margin $::env(NLPC_ECO_CROSS_SETUP_MARGIN_PS)
  set port_limit   $::env(NLPC_ECO_CROSS_PORT_SKEW_PS)
  set delay_cells {}
  foreach name $::env(NLPC_ECO_CROSS_DELAY_CELLS) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "eco: cross: no cell $name"
    }
    lappend delay_cells $master
  }
  set driver_cells {}
  foreach name $::env(NLPC_ECO_CROSS_DRIVER_CELLS) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "eco: cross: no cell $name"
    }
    lappend driver_cells $master
  }
  set cross_windows(slow) [read_windows $::env(NLPC_TILE_WINDOWS_SLOW)]
  set cross_windows(fast) [read_windows $::env(NLPC_TILE_WINDOWS_FAST)]

  set cross [cross_windows $cross_windows(slow) $cross_windows(fast)]

  # Arrivals, and the most that each register may be delayed (slow corner)
  set cross_mean(slow) [mean_clock_arrival clk slow]
  set cross_mean(fast) [mean_clock_arrival clk fast]
  set entries [dict create]
  set cross_leaves [dict create]
  set worst_before 0.0
  set fresh 0
  dict for {name windows_of} $cross {
    set inst [$block findInst $name]
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[cross_fresh $iterm]} {
      incr fresh
      continue
    }
    set pin [get_pins $name/CLK]
    set entry {}
    foreach corner {slow fast} index {0 1} {
      lappend entry [list [arrival_at $pin $corner] {*}[lindex $windows_of $index]]
    }
    set cap 1e9
    set paths [find_timing_paths -from [get_cells $name] -path_delay max -scenes slow -group_path_count 1]
    foreach path $paths {
      set cap [expr {min($cap, [get_property $path slack] - $setup_margin)}]
    }
    if {[dict exists $port_registers $name]} {
      foreach corner {slow fast} index {0 1} {
        set room [expr {$cross_mean($corner) + $port_limit - [lindex $entry $index 0]}]
        if {$corner eq "fast"} {
          set room [expr {$room * $::env(NLPC_CLOCK_STAGE_RATIO)}]
        }
        set cap [expr {min($cap, $room)}]
      }
    }
    dict set entries $name [list $entry $cap $iterm]
    dict lappend cross_leaves [[$iterm getNet] getName] $name
    set worst_before [expr {max($worst_before, [cross_distance $entry {0 0}])}]
  }
  puts "eco: cross: $fresh crossing registers left to the next pass, clocked through cells added in this one"
  puts [format "eco: cross: %d crossing registers on %d leaves of %d tiles, worst distance to a partner %.1f ps" \
    [dict size $entries] [dict size $cross_leaves] [llength [get_cells -filter "ref_name == nlpc_tile" *]] $worst_before]

  # Late leaves, and leaves behind a chain that an earlier pass added. A
  # chain's delay is set where its cells go, before its nets are routed, and
  # a routed chain came out later than that by up to 35 ps (run record 012);
  # so a later pass, which sees the chain routed and extracted, swaps its
  # buffers, one at a time, for the delay or driver cell that leaves the
  # leaf's crossing registers nearest their partners, within their setup
  # room, both ways. Wires stay, so the arrivals read here are those that
  # the routed block will have but for the swapped cells' pins. A late leaf
  # without a chain gets the fastest driver of NLPC_ECO_CROSS_DRIVER_CELLS
  # that helps, where every clock pin on it is a register's.
  set swapped 0
  set retune_cells [concat $delay_cells $driver_cells]
  dict for {leaf names} $cross_leaves {
    set net [$block findNet $leaf]
    set late 0.0
    foreach name $names {
      lassign [dict get $entries $name] entry
      foreach index {0 1} {
        lassign [lindex $entry $index] arrival low high
        set late [expr {max($late, $arrival - $low - $cross_limit)}]
      }
    }
    set now [tcl::mathfunc::max {*}[lmap name $names {cross_distance [lindex [dict get $entries $name] 0] {0 0}}]]
    set driver [net_driver $net]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    set leaf_only 1
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set leaf_only 0
      }
    }
    # The chain above the leaf, last buffer first
    set chain {}
    if {$driver ne ""} {
      set inst [$driver getInst]
      while {[string match eco_cross_delay_* [$inst getName]] && [dict exists $::before [$inst getName]]} {
        lappend chain $inst
        set input [[$inst findITerm A] getNet]
        set up [net_driver $input]
        if {$up eq "" || [$input getITermCount] != 2} {
          break
        }
        set inst [$up getInst]
      }
    }
    if {[llength $chain] && $leaf_only} {
      if {$now <= $cross_limit} {
        continue
      }
      set cells $retune_cells
      set kind "chain of [llength $chain]"
    } else {
      if {$late <= 0} {
        continue
      }
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || !$leaf_only} {
        puts [format "eco: cross: leaf %s runs %.1f ps late and keeps its driver" $leaf $late]
        continue
      }
      set chain [list [$driver getInst]]
      set cells $driver_cells
      set kind "driver"
    }
    set best_worst $now
    set changed_cells {}
    foreach buffer $chain {
      set original [$buffer getMaster]
      set best_master $original
      foreach master $cells {
        if {$master eq $original} {
          continue
        }
        $buffer swapMaster $master
        set slew [tcl::mathfunc::max {*}[lmap iterm $loads {clock_slew [get_pins [[$iterm getInst] getName]/CLK]}]]
        if {$slew > $::env(NLPC_ECO_CLOCK_SLEW_PS)} {
          continue
        }
        set worst 0.0
        set room 1
        foreach name $names {
          set pin [get_pins $name/CLK]
          lassign [dict get $entries $name] entry cap
          set moved {}
          foreach corner {slow fast} index {0 1} {
            lappend moved [lreplace [lindex $entry $index] 0 0 [arrival_at $pin $corner]]
          }
          if {[lindex $moved 0 0] - [lindex $entry 0 0] > $cap} {
            set room 0
          }
          set worst [expr {max($worst, [cross_distance $moved {0 0}])}]
        }
        if {$room && $worst < $best_worst - 0.5} {
          set best_master $master
          set best_worst $worst
        }
      }
      $buffer swapMaster $best_master
      if {$best_master ne $original} {
        incr swapped
        lappend changed_cells "[$buffer getName] [$original getName] > [$best_master getName]"
      }
    }
    if {[llength $changed_cells]} {
      foreach name $names {
        set pin [get_pins $name/CLK]
        lassign [dict get $entries $name] entry cap iterm
        set moved {}
        foreach corner {slow fast} index {0 1} {
          lappend moved [lreplace [lindex $entry $index] 0 0 [arrival_at $pin $corner]]
        }
        set cap [expr {$cap - ([lindex $moved 0 0] - [lindex $entry 0 0])}]
        dict set entries $name [list $moved $cap $iterm]
      }
    }
    puts [format "eco: cross: leaf %s (%s) worst distance %.1f to %.1f ps%s" \
      $leaf $kind $now $best_worst [expr {[llength $changed_cells] ? ": [join $changed_cells {, }]" : ""}]]
  }

  # Groups and their chains
  set chains 0
  set chain_buffers 0
  set worst_after 0.0
  dict for {leaf names} $cross_leaves {
    set net [$block findNet $leaf]
    # The delay that centres each register, slow corner
    set wanted {}
    foreach name $names {
      lassign [dict get $entries $name] entry
      lassign [lindex $entry 0] arrival low high
      lappend wanted [list $name [expr {($low + $high) / 2.0 - $arrival}]]
    }
    set groups {}
    set group {}
    foreach item [lsort -real -index 1 $wanted] {
      if {[llength $group] && [lindex $item 1] - [lindex $group 0 1] > $group_width} {
        lappend groups $group
        set group {}
      }
      lappend group $item
    }
    lappend groups $group
    # and then by place, as the slew step splits a long leaf, so that each
    # chain sits beside its registers
    set placed_groups {}
    foreach group $groups {
      set sinks {}
      foreach item $group {
        lassign [[lindex [dict get $entries [lindex $item 0]] 2] getAvgXY] found x y
        lappend sinks [list $item $x $y]
      }
      foreach part [split_groups $sinks [expr {round($::env(NLPC_GATE_GAP_UM) * $dbu)}]] {
        foreach piece [split_by_span $part [expr {round($::env(NLPC_ECO_CLOCK_GROUP_SPAN_UM) * $dbu)}]] {
          lappend placed_groups [lmap sink $piece {lindex $sink 0}]
        }
      }
    }
    foreach group $placed_groups {
      set group [lsort -real -index 1 $group]
      set members [lmap item $group {lindex $item 0}]
      set iterms [lmap name $members {lindex [dict get $entries $name] 2}]
      set cap [tcl::mathfunc::min {*}[lmap name $members {lindex [dict get $entries $name] 1}]]
      set now [tcl::mathfunc::max {*}[lmap name $members {cross_distance [lindex [dict get $entries $name] 0] {0 0}}]]
      if {[lindex $group end 1] <= 0 || $cap <= 0} {
        set worst_after [expr {max($worst_after, $now)}]
        continue
      }
      # The delay that each cell adds here, at both corners: the wire from
      # the leaf's driver to the group stays, now up to the chain, and the
      # chain's own delay comes on top
      set driver [net_driver $net]
      if {$driver eq ""} {
        puts "eco: cross: leaf $leaf has no driver, left"
        set worst_after [expr {max($worst_after, $now)}]
        continue
      }
      set driver_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]
      set stage_delays {}
      foreach master $delay_cells {
        set buffers [cross_chain $net $iterms [list $master]]
        set measured [cross_chain_delay [lindex $iterms 0] $driver_pin]
        lappend stage_delays [list $master {*}$measured]
        cross_unchain $net $iterms $buffers
      }
      # Chains of one to three of them
      set choices [lmap stage $stage_delays {list $stage}]
      set pairs {}
      foreach first $stage_delays {
        foreach second [lrange $stage_delays [lsearch -exact $stage_delays $first] end] {
          lappend pairs [list $first $second]
        }
      }
      lappend choices {*}$pairs
      foreach pair $pairs {
        foreach third [lrange $stage_delays [lsearch -exact $stage_delays [lindex $pair 1]] end] {
          lappend choices [list {*}$pair $third]
        }
      }
      set best [list {} $now]
      foreach choice $choices {
        set slow 0.0
        set fast 0.0
        foreach cell_stage $choice {
          set slow [expr {$slow + [lindex $cell_stage 1]}]
          set fast [expr {$fast + [lindex $cell_stage 2]}]
        }
        if {$slow > $cap} {
          continue
        }
        set worst 0.0
        foreach name $members {
          set worst [expr {max($worst, [cross_distance [lindex [dict get $entries $name] 0] [list $slow $fast]])}]
        }
        if {$worst < [lindex $best 1] - 1.0
            || ($worst < [lindex $best 1] + 0.5 && [llength $choice] < [llength [lindex $best 0]])} {
          set best [list $choice $worst]
        }
      }
      lassign $best choice worst
      set worst_after [expr {max($worst_after, $worst)}]
      if {![llength $choice]} {
        continue
      }
      cross_chain $net $iterms [lmap stage $choice {lindex $stage 0}]
      set measured [cross_chain_delay [lindex $iterms 0] $driver_pin]
      incr chains
      incr chain_buffers [llength $choice]
      puts [format "eco: cross: leaf %-44s %3d registers, distance %.1f to %.1f ps by %s (%.1f / %.1f ps added)" \
        $leaf [llength $members] $now $worst [join [lmap stage $choice {[lindex $stage 0] getName}] " "] \
        {*}$measured]
    }
  }
  puts [format "eco: cross: %d drivers swapped, %d groups delayed by %d buffers; worst distance to a partner %.1f ps before, %.1f ps expected" \
    $swapped $chains $chain_buffers $worst_before $worst_after]
}

# ----------------------------------------------------------------------------
# 3. Hold, in both modes
# ----------------------------------------------------------------------------

# Hold is repaired on the extraction, before the wires come off: repaired on
# the global route's parasitics (30 ps margin), the second pass of run record
# 010 ended at -3.2 ps (functional) and -7.1 ps (shift) once routed and
# extracted, where the global route had read +13.8 and +22.8 ps. The new
# hold buffers' short nets have no parasitics here, which only understates
# the delay they add.
if {"hold" in $steps} {
  repair_timing -hold -hold_margin $::env(NLPC_ECO_HOLD_MARGIN_PS) -setup_margin 0 -verbose

  # Shift mode: sign-off times the scan ports there, which the functional
  # constraints leave out, and found scan_in[0] to lane 0's tile 5.1 ps
  # short of hold at the fast corner (run record 009). A hold check does
  # not depend on the period, so the functional constraints with the scan
  # ports' exceptions taken off and the test pins free time the hold checks
  # of both modes at once; those under NLPC_ECO_SHIFT_HOLD_MARGIN_PS are
  # repaired. Holding the test pins at 1 instead would hide the scan ports'
  # paths from this session's timer (no path from scan_in[0] at all), so
  # they stay free, and only their own paths are left out, since both modes
  # hold them still. Setup is kept at the functional period.
  unset_case_analysis [get_ports {scan_en test_mode}]
  unset_path_exceptions -from [get_ports {scan_in[*]}]
  unset_path_exceptions -to [get_ports {scan_out[*]}]
  set_false_path -hold -from [get_ports {scan_en test_mode}]
  puts [format "eco: hold: both modes, worst hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  report_checks -from [get_ports {scan_in[*]}] -path_delay min -format end -group_path_count 5
  repair_timing -hold -hold_margin $::env(NLPC_ECO_SHIFT_HOLD_MARGIN_PS) -setup_margin 0 -verbose
  puts [format "eco: hold: both modes repaired, worst hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

  # Back to the functional mode for the rest of the pass
  unset_path_exceptions -hold -from [get_ports {scan_en test_mode}]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set_false_path -from [get_ports {scan_in[*]}]
  set_false_path -to [get_ports {scan_out[*]}]
}

# ----------------------------------------------------------------------------
# Legalize
# ----------------------------------------------------------------------------

# Cells that the ECO did not change stay where they are for this
# legalization; then only those that were merely placed are freed again.
# The tap and end cells come locked from the floorplan and stay locked: the
# first passes of run record 010 freed them with the rest, and the later
# legalizations moved 1,018 of them, leaving wells without taps.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
      && [lindex [dict get $before $name] 0] eq [$inst getLocation]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Cells fixed in the database (taps, end cells, macros) must not move
proc fixed_moved {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::fixed $name] && [dict get $::fixed $name] ne [$inst getLocation]} {
      incr moved
    }
  }
  return $moved
}

# ----------------------------------------------------------------------------
# Route again
# ----------------------------------------------------------------------------

# Full route: the detailed router routes every net that has guides, and
# where only the changed nets kept theirs it still rerouted the whole block
# around the old wires (over 660,000 violations in its first pass, run
# record 009). So every signal wire is taken off, the block is routed
# globally as the grt stage routes it, and the detailed router routes it as
# the route stage does. Placement is that of the route stage but for the
# ECO's cells.
# Incremental route: every net keeps its guides, and every net that the
# pass left as it was keeps its wires; the changed nets lose theirs, the
# global router routes those of them that it followed again, and the
# detailed router, finding the rest of the block routed, routes and repairs
# only around them (a trial with 61 clock buffers changed 568 nets, of which
# the router rerouted 10 others, with no violation left, in 7 minutes; run
# record 013).
set ::eco_route_args [list -congestion_iterations 30 -congestion_report_iter_step 5 -verbose]
if {$route_mode eq "incremental"} {
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
      incr changed
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  puts "eco: route: $changed nets changed; only these are routed again"
  # Access points for every pin of the placement as it now is, as the full
  # route computes them: without them, the first crossing pass stopped in
  # the router's third iteration, on an unchanged register's scan input
  # with no access point (DRT-1231, run record 013).
  pin_access
  global_route -end_incremental -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/[file rootname $::env(NLPC_ECO_OUTPUT)]_congestion.rpt
} else {
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
      incr changed
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $net clearGuides
  }
  puts "eco: route: $changed nets changed; every signal net is routed again"

  pin_access
  # Resistance-aware routing of the worst 5% of nets (-resistance_aware
  # -critical_nets_percentage 5) stopped the first repair with GRT-0183, heap
  # underflow during 3D maze routing (run record 010); the route is as the
  # grt stage's.
  global_route {*}$::eco_route_args \
    -congestion_report_file $::env(REPORTS_DIR)/[file rootname $::env(NLPC_ECO_OUTPUT)]_congestion.rpt
  estimate_parasitics -global_routing
  eco_summary "global route"
}

# Legalizes the repairs' cells and routes their nets into the global route
proc eco_reroute {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental {*}$::eco_route_args
  estimate_parasitics -global_routing
}

# ----------------------------------------------------------------------------
# 4. Slew, capacitance and setup
# ----------------------------------------------------------------------------

# These repairs run on the global route's parasitics, as the grt stage's do:
# on the extraction alone, the nets that the ECO adds had no parasitics, and
# the first trial of this structure read the input capture's enable at
# +25.8 ps before routing and -293.8 ps after it (run record 010). Margins,
# since the detailed route still moves slews and slack a little. The test
# pins are freed for repair_design, which leaves constant nets alone: held
# at 0, the test enables of the gates that step 0 moved kept slews up to
# 740 ps at sign-off (run record 010).
if {"design" in $steps} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin $::env(NLPC_ECO_SLEW_MARGIN) -cap_margin $::env(NLPC_ECO_SLEW_MARGIN) \
    -max_wire_length $::env(NLPC_ECO_MAX_WIRE_UM) -verbose
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
if {"setup" in $steps} {
  repair_timing -setup -setup_margin $::env(NLPC_ECO_SETUP_MARGIN_PS) -verbose
}

if {[llength [lsearch -all -inline -regexp $steps {^(design|setup)$}]]} {
  eco_reroute
}
if {$route_mode eq "full"} {
  eco_summary "repaired on the global route"
}
check_placement -verbose
set moved [fixed_moved]
puts "eco: [dict size $fixed] fixed cells, $moved moved"
if {$moved} {
  error "eco: $moved fixed cells moved"
}

detailed_route -output_drc $::env(REPORTS_DIR)/[file rootname $::env(NLPC_ECO_OUTPUT)]_drc.rpt -droute_end_iter 64 -verbose 1 \
  -drc_report_iter_step 5
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "eco: route: $unrouted nets with two or more pins left without wires"
if {$unrouted} {
  error "eco: $unrouted nets unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

write_db $::env(RESULTS_DIR)/$::env(NLPC_ECO_OUTPUT)
eco_extract [file rootname $::env(NLPC_ECO_OUTPUT)]_after
eco_summary "after"
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
set slews {}
foreach pin [sta::all_registers -clock_pins] {
  lappend slews [list [clock_slew $pin] [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 19] {
  puts [format "eco: after: clock pin slew %.1f ps at %s on %s" {*}$entry]
}

# Port registers of clk against the mean clock arrival, at both corners
foreach corner {slow fast} {
  set mean [mean_clock_arrival clk $corner]
  set low 1e9
  set high -1e9
  set over 0
  dict for {name unused} $port_registers {
    if {![dict exists $clk_registers $name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set offset [expr {[arrival_at [get_pins [$inst getName]/CLK] $corner] - $mean}]
    set low  [expr {min($low, $offset)}]
    set high [expr {max($high, $offset)}]
    if {abs($offset) > 50} {
      incr over
    }
  }
  puts [format "eco: after: %s port registers of clk from %.1f to %.1f ps of the mean %.1f ps, %d beyond 50 ps" \
    $corner $low $high $mean $over]
}
