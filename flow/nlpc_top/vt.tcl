# ============================================================================
# vt.tcl               Routed top: threshold-voltage swaps for the last misses
# ============================================================================

# Runs in the final stage on the filled database (NLPC_VT_DATABASE, written
# back in place), after the two ECO passes. Each pass of flow/nlpc_top/eco.tcl
# routes every net again and moves setup, hold and slew by up to about 30 ps
# from what it repaired against (run record 010); what such a pass leaves is
# mended here without moving a cell or a wire, by swapping a cell for the
# same cell of a faster threshold voltage (RVT to LVT, LVT to SLVT), whose
# outline and pins are the same:
#   1. slew: the driver of each pin over NLPC_VT_SLEW_LIMIT_PS less
#      NLPC_VT_SLEW_MARGIN_PS at the slow corner;
#   2. port skew: clock buffers above each register on a port path of clk
#      whose clock arrives later than NLPC_VT_SKEW_LIMIT_PS less
#      NLPC_VT_SKEW_MARGIN_PS after the mean, at either corner, nearest the
#      register first, while no port register under the buffer would then
#      run that far ahead of the mean;
#   3. crossing registers: clock buffers above each register on a path
#      across the tile boundary that is further from a tile partner than
#      NLPC_VT_CROSS_LIMIT_PS less NLPC_VT_CROSS_MARGIN_PS, one flavor faster
#      or slower.
#   4. setup: RVT cells on the data part of the worst functional path at
#      the slow corner, while its slack is under NLPC_VT_SETUP_MARGIN_PS,
#      become LVT, each kept only if hold through it at either corner stays
#      at or above NLPC_VT_HOLD_MARGIN_PS. The crossing passes before this
#      stage move clock arrivals and wires after the ECO's setup repair, and
#      left the loader's broadcast bus to lane 0 at +3.4 ps (run record 019).
# The pass stops with an error if setup or hold (both modes) then fails, or
# if any cell moved.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(NLPC_VT_DATABASE) [file rootname $::env(NLPC_VT_DATABASE)].sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set_dont_use $::env(DONT_USE_CELLS)

# The top's stages place LVT and RVT cells only; the database gets the
# platform's other flavors' abstracts (ADDITIONAL_LEFS) that it lacks
foreach lef $::env(ADDITIONAL_LEFS) {
  set probe ""
  if {[regexp {_28_([A-Z]+)_1x_} [file tail $lef] -> flavor]} {
    set probe BUFx4_ASAP7_75t_$flavor
  }
  if {$probe ne "" && [$db findMaster $probe] eq "NULL"} {
    read_lef -library $lef
    puts "vt: read $lef"
  }
}

# Parasitics: the extraction that the ECO's second pass made of these same
# wires (NLPC_VT_SPEF). Extracting here instead would do for timing, but
# extraction rewrites the wires that it reads, and the database written
# after it had lost the routing's patches (34,063 in the DEF, 3 left).
set spef $::env(RESULTS_DIR)/$::env(NLPC_VT_SPEF)
if {![file exists $spef]} {
  error "vt: no parasitics in $spef"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
# Read again as sign-off reads it, with the functional mode's test pins
source $::env(NLPC_SDC_FILE)
set_case_analysis 0 [get_ports {scan_en test_mode}]
source /opt/signoff/sdc.tcl

set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

# ----------------------------------------------------------------------------
# Flavors
# ----------------------------------------------------------------------------

set faster_flavor {R L L SL}
proc dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
# The same cell one flavor faster, or "" where there is none to use. Scan
# flops are barred from the flow's own choices (DONT_USE_CELLS, SDF*), since
# the flow swaps them in by script, but a scan flop already placed may take
# its own faster flavor: in build B the output capture's out_data[559]
# drove its port's inverter 89 um away at 319.8 ps of slew, 0.2 ps inside
# the limit, and its driver could not be swapped (run record 016, section 8).
proc faster_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} [$master getName] -> stem flavor]} {
    return ""
  }
  if {![dict exists $::faster_flavor $flavor]} {
    return ""
  }
  set name $stem[dict get $::faster_flavor $flavor]
  set faster [$::db findMaster $name]
  if {$faster eq "NULL" || ([dont_use $name] && ![string match SDFH* $name])
      || [$faster getWidth] != [$master getWidth] || [$faster getHeight] != [$master getHeight]} {
    return ""
  }
  return $faster
}
set swaps {}
proc swap_faster {inst reason} {
  set master [$inst getMaster]
  set faster [faster_master $master]
  if {$faster eq ""} {
    return 0
  }
  replace_cell [$inst getName] [$faster getName]
  lappend ::swaps [list [$inst getName] [$master getName] [$faster getName] $reason]
  puts [format "vt: %-6s %-48s %s -> %s" $reason [$inst getName] [$master getName] [$faster getName]]
  return 1
}
proc worst_slacks {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "vt: %s: worst setup %.1f ps, worst hold %.1f ps" $label $setup $hold]
  return [list $setup $hold]
}
lassign [worst_slacks "before"] setup_before hold_before

# ----------------------------------------------------------------------------
# 1. Slew
# ----------------------------------------------------------------------------

proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
proc over_slew {bound} {
  set over {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set slew [pin_slew [get_pins $name]]
      if {$slew > $bound} {
        lappend over [list $name $slew [$iterm getNet]]
      }
    }
  }
  return $over
}
set slew_bound [expr {$::env(NLPC_VT_SLEW_LIMIT_PS) - $::env(NLPC_VT_SLEW_MARGIN_PS)}]
for {set round 0} {$round < 3} {incr round} {
  set over [over_slew $slew_bound]
  puts [format "vt: slew: round %d, %d pins over %.0f ps" $round [llength $over] $slew_bound]
  set changed 0
  foreach entry $over {
    lassign $entry name slew net
    puts [format "vt: slew: %s at %.1f ps" $name $slew]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr changed [swap_faster [$iterm getInst] slew]
      }
    }
  }
  if {!$changed} {
    break
  }
}
set over [over_slew $::env(NLPC_VT_SLEW_LIMIT_PS)]
foreach entry $over {
  puts [format "vt: slew: still over the limit: %s at %.1f ps" {*}[lrange $entry 0 1]]
}

# ----------------------------------------------------------------------------
# 2. Port registers' clock arrival
# ----------------------------------------------------------------------------

# Registers on port paths, traced through the netlist as the ECO's step 2
# traces them: forward from the data inputs and back from the data outputs,
# through combinational cells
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
    set master [[$iterm getInst] getMaster]
    if {[register_master $master]} {
      dict set port_registers [[$iterm getInst] getName] 1
    } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
      foreach out [[$iterm getInst] getITerms] {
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
    set master [[$iterm getInst] getMaster]
    if {[register_master $master]} {
      dict set port_registers [[$iterm getInst] getName] 1
    } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
      foreach in [[$iterm getInst] getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
          lappend outward [$in getNet]
        }
      }
    }
  }
}
# Those clocked by clk
set clock_pins {}
foreach cell [all_registers -clock clk -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[dict exists $port_registers [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend clock_pins [$inst getName]/CLK
  }
}
puts "vt: skew: [llength $clock_pins] port registers of clk"

# Clock arrival at a register's clock pin, the mean of early and late, in ps
proc arrival_at {pin corner} {
  set sum 0.0
  foreach side {min max} {
    set path [find_timing_paths -rise_to $pin -unconstrained -path_delay $side -scenes $corner]
    if {$path eq ""} {
      error "vt: no clock path to $pin"
    }
    set sum [expr {$sum + [$path data_arrival_time] * 1e12}]
  }
  return [expr {$sum / 2}]
}
# Offsets from the mean at both corners, as {pin slow fast}
proc offsets {pins} {
  set result {}
  foreach pin $pins {
    set sta_pin [get_pins $pin]
    lappend result [list $pin [expr {[arrival_at $sta_pin slow] - $::mean(slow)}] \
      [expr {[arrival_at $sta_pin fast] - $::mean(fast)}]]
  }
  return $result
}
proc spread {label} {
  foreach corner {slow fast} {
    set ::mean($corner) [mean_clock_arrival clk $corner]
  }
  set all [offsets $::clock_pins]
  foreach index {1 2} corner {slow fast} {
    set values [lmap entry $all {lindex $entry $index}]
    puts [format "vt: skew: %s: %s port registers from %+.1f to %+.1f ps of the mean %.1f ps" \
      $label $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $::mean($corner)]
  }
  return $all
}
# Register clock pins under a clock buffer's output
proc clock_cone {inst} {
  set pins {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master findMTerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [$load getName]/CLK
      } elseif {[$load findITerm Y] ne "NULL" && [[$load findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[$load findITerm GCLK] ne "NULL" && [[$load findITerm GCLK] getNet] ne "NULL"} {
        lappend nets [[$load findITerm GCLK] getNet]
      }
    }
  }
  return $pins
}
# The clock buffers above a register, nearest first, up to a clock gate,
# a port or anything else that is not a buffer
proc buffers_above {pin} {
  set inst [$::block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  set net [[$inst findITerm CLK] getNet]
  set chain {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

set limit  $::env(NLPC_VT_SKEW_LIMIT_PS)
set bound  [expr {$limit - $::env(NLPC_VT_SKEW_MARGIN_PS)}]
set all    [spread "before"]
set tried  [dict create]
for {set round 0} {$round < 12} {incr round} {
  set late {}
  foreach entry $all {
    lassign $entry pin slow fast
    if {max($slow, $fast) > $bound} {
      lappend late [list $pin [expr {max($slow, $fast)}]]
    }
  }
  if {![llength $late]} {
    break
  }
  set worst [lindex [lsort -real -decreasing -index 1 $late] 0]
  puts [format "vt: skew: %d port registers over %.0f ps, the latest %s at %+.1f ps" \
    [llength $late] $bound {*}$worst]
  set swapped 0
  foreach buffer [buffers_above [lindex $worst 0]] {
    if {[dict exists $tried [$buffer getName]] || [faster_master [$buffer getMaster]] eq ""} {
      continue
    }
    dict set tried [$buffer getName] 1
    # Only a buffer whose port registers all lag the mean may be swapped
    set cone [clock_cone $buffer]
    set under [lmap pin $cone {expr {$pin in $clock_pins ? $pin : [continue]}}]
    set early 0
    foreach entry [offsets $under] {
      if {min([lindex $entry 1], [lindex $entry 2]) < 0} {
        set early 1
      }
    }
    if {$early} {
      continue
    }
    set previous [[$buffer getMaster] getName]
    swap_faster $buffer skew
    # Undone if any port register under it would then lead by over the bound
    set after [offsets $under]
    if {[llength $after] && min([tcl::mathfunc::min {*}[lmap e $after {lindex $e 1}]],
                                  [tcl::mathfunc::min {*}[lmap e $after {lindex $e 2}]]) < -$bound} {
      replace_cell [$buffer getName] $previous
      set ::swaps [lrange $::swaps 0 end-1]
      puts "vt: skew: [$buffer getName] taken back, its registers would lead too far"
      continue
    }
    set swapped 1
    break
  }
  if {!$swapped} {
    puts "vt: skew: no buffer left to swap above [lindex $worst 0]"
    break
  }
  set all [spread "round $round"]
}
set over 0
foreach entry $all {
  if {max(abs([lindex $entry 1]), abs([lindex $entry 2])) > $limit} {
    incr over
    puts [format "vt: skew: still beyond %.0f ps: %s at %+.1f / %+.1f ps" $limit {*}$entry]
  }
}

# ----------------------------------------------------------------------------
# 3. Crossing registers against their tile partners
# ----------------------------------------------------------------------------

# The ECO's step 2b sets each group of registers on paths across the tile
# boundary against its partners in the tiles (flow/nlpc_top/cross.tcl), on
# parasitics from before its own routing; routing the block again moves
# clock arrivals by some ps either way. Here, on the routed block's own
# parasitics, each crossing register that is further than
# NLPC_VT_CROSS_LIMIT_PS less NLPC_VT_CROSS_MARGIN_PS from a partner at
# either corner has the clock buffers above it swapped, nearest first, for
# the same cell one flavor faster (it runs late) or slower (it runs early),
# where every clock pin under the buffer is a crossing register's, or where
# the buffer drives only registers and delay chains of step 2b (the other
# registers under it move with it; setup and hold are judged at the end of
# the stage): lane 12's reset register, 29.3 ps from its partners here and
# 30.8 ps in flat timing, shares its leaf with three other registers, and
# lane 14's with another register and a chain (run record 013). A swap stays only if the worst distance of the crossing
# registers under the buffer falls and no port register under it moves
# beyond the port-skew bound of step 2. The step runs only with
# NLPC_VT_CROSS=1 (top.mk's NLPC_TOP_CROSS; run records 012 and 013).
if {[info exists ::env(NLPC_VT_CROSS)] && $::env(NLPC_VT_CROSS) eq "1"} {
  source [file join [file dirname [file normalize [info script]]] cross.tcl]
  set slower_flavor {SL L L R}
  proc other_master {master flavors} {
    if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} [$master getName] -> stem flavor]} {
      return ""
    }
    if {![dict exists $flavors $flavor]} {
      return ""
    }
    set name $stem[dict get $flavors $flavor]
    set other [$::db findMaster $name]
    if {$other eq "NULL" || [dont_use $name]
        || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
      return ""
    }
    return $other
  }
  # Whether a buffer drives only clock pins of registers and the crossing
  # step's delay chains (eco.tcl, step 2b)
  proc leaf_driver {buffer} {
    set net [[$buffer findITerm Y] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[string match eco_cross_delay_* [$load getName]] && [[$iterm getMTerm] getName] eq "A"} {
        continue
      }
      if {[[$iterm getMTerm] getName] ne "CLK" || [$master isBlock] || [string match ICG* [$master getName]]} {
        return 0
      }
    }
    return 1
  }
  # Distance of each register to its partners' windows, {name distance late}
  proc cross_state {names} {
    set result {}
    foreach name $names {
      set pin [get_pins $name/CLK]
      set entry {}
      foreach corner {slow fast} index {0 1} {
        lappend entry [list [arrival_at $pin $corner] {*}[lindex [dict get $::cross $name] $index]]
      }
      set late 0.0
      set early 0.0
      foreach index {0 1} {
        lassign [lindex $entry $index] arrival low high
        set late  [expr {max($late, $arrival - $low)}]
        set early [expr {max($early, $high - $arrival)}]
      }
      lappend result [list $name [expr {max($late, $early)}] [expr {$late > $early}]]
    }
    return $result
  }
  set cross_limit [expr {$::env(NLPC_VT_CROSS_LIMIT_PS) - $::env(NLPC_VT_CROSS_MARGIN_PS)}]
  set cross [cross_windows [read_windows $::env(NLPC_TILE_WINDOWS_SLOW)] [read_windows $::env(NLPC_TILE_WINDOWS_FAST)]]
  set cross_names [dict keys $cross]
  set state [cross_state $cross_names]
  set worst_cross [tcl::mathfunc::max {*}[lmap entry $state {lindex $entry 1}]]
  puts [format "vt: cross: %d crossing registers, worst distance to a partner %.1f ps" [llength $cross_names] $worst_cross]
  set cross_tried [dict create]
  for {set round 0} {$round < 60} {incr round} {
    set over [lsort -real -decreasing -index 1 [lmap entry $state {expr {[lindex $entry 1] > $cross_limit ? $entry : [continue]}}]]
    if {![llength $over]} {
      break
    }
    set swapped 0
    foreach target $over {
      lassign $target name distance late
      foreach buffer [buffers_above $name/CLK] {
        if {[dict exists $cross_tried [$buffer getName]]} {
          continue
        }
        set cone [clock_cone $buffer]
        set under [lmap pin $cone {string range $pin 0 end-4}]
        set under_cross [lmap item $under {expr {[dict exists $cross $item] ? $item : [continue]}}]
        if {[llength $under_cross] < [llength $under] && ![leaf_driver $buffer]} {
          continue
        }
        set under $under_cross
        set master [$buffer getMaster]
        set other [other_master $master [expr {$late ? $faster_flavor : $slower_flavor}]]
        if {$other eq ""} {
          continue
        }
        dict set cross_tried [$buffer getName] 1
        set cone_before [tcl::mathfunc::max {*}[lmap entry [cross_state $under] {lindex $entry 1}]]
        replace_cell [$buffer getName] [$other getName]
        set cone_after [tcl::mathfunc::max {*}[lmap entry [cross_state $under] {lindex $entry 1}]]
        set ports [lmap pin $cone {expr {$pin in $clock_pins ? $pin : [continue]}}]
        set port_bad 0
        foreach entry [offsets $ports] {
          if {max(abs([lindex $entry 1]), abs([lindex $entry 2])) > $bound} {
            set port_bad 1
          }
        }
        if {$cone_after >= $cone_before - 0.5 || $port_bad} {
          replace_cell [$buffer getName] [$master getName]
          continue
        }
        lappend ::swaps [list [$buffer getName] [$master getName] [$other getName] cross]
        puts [format "vt: cross  %-48s %s -> %s, %d registers from %.1f to %.1f ps" \
          [$buffer getName] [$master getName] [$other getName] [llength $under] $cone_before $cone_after]
        set swapped 1
        break
      }
      if {$swapped} {
        break
      }
    }
    if {!$swapped} {
      break
    }
    set state [cross_state $cross_names]
  }
  set worst_cross [tcl::mathfunc::max {*}[lmap entry $state {lindex $entry 1}]]
  set cross_over [llength [lmap entry $state {expr {[lindex $entry 1] > $::env(NLPC_VT_CROSS_LIMIT_PS) ? $entry : [continue]}}]]
  puts [format "vt: cross: worst distance to a partner now %.1f ps, %d registers beyond %s ps" \
    $worst_cross $cross_over $::env(NLPC_VT_CROSS_LIMIT_PS)]
  foreach entry [lrange [lsort -real -decreasing -index 1 $state] 0 9] {
    puts [format "vt: cross: %s %.1f ps" {*}[lrange $entry 0 1]]
  }
} else {
  puts "vt: cross: off (NLPC_VT_CROSS is not 1)"
}

# ----------------------------------------------------------------------------
# 4. Setup
# ----------------------------------------------------------------------------

# Worst slack of the paths through a pin, in ps: max at the slow corner,
# min at both
proc slack_through {pin side corners} {
  set worst 1e9
  foreach corner $corners {
    foreach path [find_timing_paths -through $pin -path_delay $side -scenes $corner] {
      set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
    }
  }
  return $worst
}
set setup_margin $::env(NLPC_VT_SETUP_MARGIN_PS)
set hold_margin  $::env(NLPC_VT_HOLD_MARGIN_PS)
set setup_tried [dict create]
for {set round 0} {$round < 100} {incr round} {
  set ends [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "vt: setup: no path at the slow corner"
  }
  set worst_end [lindex $ends 0]
  set worst [sta::time_sta_ui [$worst_end slack]]
  if {$worst >= $setup_margin} {
    break
  }
  puts [format "vt: setup: round %d, %.1f ps at %s" $round $worst [get_full_name [$worst_end pin]]]
  set swapped 0
  # The path's pins run back from the endpoint; its data part ends at the
  # launching register, behind which its clock path lies
  foreach pin [[$worst_end path] pins] {
    if {[sta::pin_direction $pin] ne "output" || [$pin instance] eq "NULL"} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[register_master [$inst getMaster]] || [$inst isBlock]} {
      break
    }
    if {[dict exists $setup_tried [$inst getName]]} {
      continue
    }
    dict set setup_tried [$inst getName] 1
    set master [$inst getMaster]
    if {![string match *_ASAP7_75t_R [$master getName]] || [$master findMTerm CLK] ne "NULL"} {
      continue
    }
    set faster [faster_master $master]
    if {$faster eq ""} {
      continue
    }
    replace_cell [$inst getName] [$faster getName]
    set hold [slack_through $pin min {slow fast}]
    if {$hold < $hold_margin} {
      replace_cell [$inst getName] [$master getName]
      puts [format "vt: setup: %s kept, hold through it would be %.1f ps" [$inst getName] $hold]
      continue
    }
    lappend ::swaps [list [$inst getName] [$master getName] [$faster getName] setup]
    puts [format "vt: setup  %-48s %s -> %s, hold through it %.1f ps" \
      [$inst getName] [$master getName] [$faster getName] $hold]
    incr swapped
  }
  if {!$swapped} {
    puts [format "vt: setup: no cell left to swap on the worst path, %.1f ps" $worst]
    break
  }
}
puts [format "vt: setup: worst %.1f ps at the slow corner after %d swaps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [llength [lmap e $::swaps {expr {[lindex $e 3] eq "setup" ? $e : [continue]}}]]]

# ----------------------------------------------------------------------------
# Checks and result
# ----------------------------------------------------------------------------

lassign [worst_slacks "after, functional"] setup_after hold_after
# Hold of both modes at once, as the ECO's step 3 times it: the test pins
# free, the scan ports' exceptions taken off
unset_case_analysis [get_ports {scan_en test_mode}]
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -to [get_ports {scan_out[*]}]
set_false_path -hold -from [get_ports {scan_en test_mode}]
set hold_both [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "vt: after, both modes: worst hold %.1f ps" $hold_both]

set moved 0
foreach inst [$block getInsts] {
  if {![dict exists $places [$inst getName]] || [dict get $places [$inst getName]] ne [$inst getLocation]} {
    incr moved
  }
}
puts "vt: [llength $swaps] cells swapped, $moved moved or new"
set record [open $::env(REPORTS_DIR)/6_1_vt_swaps.txt w]
puts $record "# instance old_master new_master reason (flow/nlpc_top/vt.tcl)"
foreach entry $swaps {
  puts $record [join $entry " "]
}
close $record

if {$moved} {
  error "vt: $moved cells moved or were added"
}
if {$setup_after < 0 || $hold_after < 0 || $hold_both < 0} {
  error [format "vt: the swaps leave setup %.1f ps, hold %.1f / %.1f ps" $setup_after $hold_after $hold_both]
}
write_db $::env(RESULTS_DIR)/$::env(NLPC_VT_DATABASE)
