# =============================================================================
# views.tcl            Tile abstract and timing view of one corner
# =============================================================================

# Run by the flow's 'make run' once a corner (VIEW_CORNER slow, typical or
# fast), with NLPC_TIMING_VIEW=1 so that the clock port has no driving cell.
# With several corners loaded, every view would get the slow corner's
# clock-to-output and hide hold misses at the top.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set view_corner $::env(VIEW_CORNER)
set ::env(TYPICAL_LIB_FILES) $::env(TC_NLDM_LIB_FILES)
set ::env(CORNERS) $view_corner
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Routed parasitics come first, because the SDC picks its mean-arrival
# register from the timing at read time
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(NLPC_SDC_FILE)

# Clock insertion delay
set insertion [mean_clock_arrival clk]
puts [format "views: %s mean clock arrival %.1f ps" $view_corner $insertion]
set record [open $::env(VIEW_DIR)/insertion_$view_corner.txt w]
puts $record [format "%s %.1f" $view_corner $insertion]
close $record

report_worst_slack -max
report_worst_slack -min

# The model holds the tile's own tree, not the source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name nlpc_tile_$view_corner -cell_name nlpc_tile \
  $::env(VIEW_DIR)/nlpc_tile_$view_corner.lib

# Clock windows of the tile's ports, for the top's ECO, at the slow and fast
# corners: for each data port, the earliest, mean and latest clock arrival
# (mean of early and late, ps, from the tile's clock port) of the registers
# whose data pin the port reaches (an input) or that drive the port (an
# output), through combinational cells. Clock gates' enables are not
# register pairs and are left out. Lines: port direction registers earliest
# mean latest. The clock port gets the transition that the top's tree
# gives the tiles' clock pins at this corner (VIEW_CLOCK_SLEW_PS): with an
# ideal edge, every window read 7.3 ps early at the slow corner and 2.8 ps
# at the fast one against flat timing of the routed top.
proc window_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}]
}
proc window_drivers {net} {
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
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[window_register $inst]} {
        lappend found [$inst getName]
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend todo [$input getNet]
        }
      }
    }
  }
  return $found
}
if {[info exists ::env(VIEW_CLOCK_SLEW_PS)]} {
  set_input_transition $::env(VIEW_CLOCK_SLEW_PS) [get_ports clk]
  set windows [open $::env(VIEW_DIR)/nlpc_tile_windows_$view_corner.txt w]
  puts $windows "# nlpc_tile clock windows at the $view_corner corner, clock transition $::env(VIEW_CLOCK_SLEW_PS) ps,"
  puts $windows "# written by flow/nlpc_tile/views.tcl"
  puts $windows "# port direction registers earliest_ps mean_ps latest_ps"
  set written 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $name eq "clk"} {
      continue
    }
    set registers {}
    if {[$bterm getIoType] eq "INPUT"} {
      foreach pin [get_fanout -from [get_ports $name] -flat -endpoints_only] {
        if {[get_property $pin lib_pin_name] eq "D"} {
          lappend registers [regsub {/D$} [get_full_name $pin] {}]
        }
      }
    } else {
      set registers [window_drivers [$bterm getNet]]
    }
    if {![llength $registers]} {
      continue
    }
    set times {}
    foreach register $registers {
      set pin [get_pins $register/CLK]
      lappend times [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    }
    set sum 0.0
    foreach time $times {
      set sum [expr {$sum + $time}]
    }
    puts $windows [format "%s %s %d %.1f %.1f %.1f" $name [string tolower [$bterm getIoType]] [llength $times] \
      [tcl::mathfunc::min {*}$times] [expr {$sum / [llength $times]}] [tcl::mathfunc::max {*}$times]]
    incr written
  }
  close $windows
  if {!$written} {
    error "views: no port reaches a register"
  }
  puts "views: $view_corner clock windows of $written ports"
}

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/nlpc_tile.lef
}
