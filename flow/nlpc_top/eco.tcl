# ============================================================================
# eco.tcl              Routed top: clock, test-pin and hold repairs
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Routed parasitics, extracted as the final stage extracts them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_before.spef
read_spef $::env(RESULTS_DIR)/5_eco_before.spef
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# The flow's constraints hold scan_en and test_mode by case analysis, under
# which repair_design leaves their nets unbuffered (4,474 pins over the
# slew limit at sign-off): the ECO frees them
unset_case_analysis [get_ports {scan_en test_mode}]
source /opt/signoff/sdc.tcl

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

proc arrival_at {pin corner} {
  set sum 0.0
  foreach side {min max} {
    set path [find_timing_paths -rise_to $pin -unconstrained -path_delay $side -scenes $corner]
    set sum [expr {$sum + [$path data_arrival_time] * 1e12}]
  }
  return [expr {$sum / 2}]
}

# ----------------------------------------------------------------------------
# Input capture leaves
# ----------------------------------------------------------------------------

# Global routing read these leaves 60 to 130 ps later at SS than extraction
# does, so the tree stage left them early against the mean arrival that the
# port budgets count from. Each leaf gets a chain for the share of its lead
# that both corners allow, as in the tree stage.
set mean_slow [expr {[mean_clock_arrival clk slow] * 1.0}]
set mean_fast [expr {[mean_clock_arrival clk fast] * 1.0}]
puts [format "eco: mean clock arrival %.1f ps slow, %.1f ps fast" $mean_slow $mean_fast]
set ratio   $::env(NLPC_CLOCK_STAGE_RATIO)
set stage   $::env(NLPC_CLOCK_STAGE_PS)
set master  [[ord::get_db] findMaster $::env(NLPC_CLOCK_DELAY_BUFFER)]
set leaves  [dict create]
foreach inst [$block getInsts] {
  if {![string match u_input_capture/* [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend leaves [[$clock_pin getNet] getName] $clock_pin
}
set added 0
dict for {name pins} $leaves {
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
  set lead [expr {(($mean_slow - $slow / $count) + ($mean_fast - $fast / $count)) / (1.0 + 1.0 / $ratio)}]
  set stages [expr {int(round($lead / $stage))}]
  puts [format "eco: leaf %-48s %3d registers, %.1f / %.1f ps, lead %.1f ps, %d stages" \
    $name $count [expr {$slow / $count}] [expr {$fast / $count}] $lead $stages]
  set net [[lindex $pins 0] getNet]
  for {set index 0} {$index < $stages} {incr index} {
    incr added
    set buffer [odb::dbInst_create $block $master "eco_clock_delay_$added"]
    set out [odb::dbNet_create $block "eco_clock_delay_${added}_net"]
    $out setSigType CLOCK
    $buffer setLocation [expr {$xs / $count}] [expr {$ys / $count}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    set net $out
  }
  if {$stages > 0} {
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
    }
  }
}
puts "eco: $added clock delay buffers"

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# Leaves whose register pins see more than NLPC_ECO_CLOCK_SLEW_PS at the
# slow corner get their driver one size up
set slew_limit $::env(NLPC_ECO_CLOCK_SLEW_PS)
set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set upsized [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= $slew_limit} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    set index [lsearch $sizes [[$inst getMaster] getName]]
    if {$index >= 0 && $index < [llength $sizes] - 1 && ![dict exists $upsized [$inst getName]]} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
      dict set upsized [$inst getName] 1
    }
  }
}
puts "eco: [dict size $upsized] clock drivers one size up"

# ----------------------------------------------------------------------------
# Test pins, slew and hold
# ----------------------------------------------------------------------------

repair_design -verbose
repair_timing -hold -hold_margin $::env(NLPC_ECO_HOLD_MARGIN_PS) -setup_margin 0 -verbose

# ----------------------------------------------------------------------------
# Legalize and route the changes
# ----------------------------------------------------------------------------

# Only new and resized cells move; the wires of every net on a cell that
# moved or changed are routed again
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr changed
    }
  }
}
puts "eco: $changed nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
