# =============================================================================
# report_timing.tcl    Timing and area summary of a stage database
# =============================================================================

# Run by the flow's 'make run' with REPORT_ODB, REPORT_SDC and
# REPORT_CORNER set. One corner is loaded, as sign-off loads one.
# REPORT_PARASITICS is placement (default), global_routing or extract.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set ::env(CORNERS) $::env(REPORT_CORNER)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)

# The SDC may be the project's, which measures the mean arrival itself
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set parasitics placement
if {[info exists ::env(REPORT_PARASITICS)] && $::env(REPORT_PARASITICS) ne ""} {
  set parasitics $::env(REPORT_PARASITICS)
}
switch $parasitics {
  placement      { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extract {
    # The extracted parasitics reach the timer only through a SPEF
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file tempfile spef_path report.spef]
    close $spef
    write_spef $spef_path
    read_spef $spef_path
    file delete $spef_path
  }
  default { error "report_timing: unknown parasitics '$parasitics'" }
}

# Summary
puts "corner $::env(REPORT_CORNER)"
puts "parasitics $parasitics"
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
puts "instances [llength [[ord::get_db_block] getInsts]]"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# =============================================================================
# Clock arrival by gate
# =============================================================================

# Registers are grouped by the clock gate in front of them, so that a
# branch of the tree that runs early or late shows against the mean.
source /opt/signoff/sdc.tcl
set latencies [dict get [::clock_arrival::latencies] clk]

proc clock_gate_of {pin} {
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver ""
    foreach candidate [get_pins -of_objects $net -filter "direction==output"] {
      set driver $candidate
    }
    if {$driver eq ""} {
      return ungated
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[string match ICG* $master]} {
      return [get_full_name $cell]
    }
    set input [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
    set net [get_nets -of_objects $input]
  }
  return unknown
}

set sum 0.0
set count 0
set groups {}
dict for {pin corners} $latencies {
  set time [expr {[lindex [dict values $corners] 0] * 1e12}]
  set sum [expr {$sum + $time}]
  incr count
  dict lappend groups [clock_gate_of $pin] $time
}
set mean [expr {$sum / $count}]
puts [format "clock arrival mean %.1f ps over %d registers" $mean $count]
puts [format "  %-44s %6s %8s %8s %8s" group sinks "mean" "min" "max"]
dict for {group times} $groups {
  set group_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "  %-44s %6d %+8.1f %+8.1f %+8.1f" $group [llength $times] \
    [expr {$group_mean - $mean}] \
    [expr {[tcl::mathfunc::min {*}$times] - $mean}] \
    [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
}

# Worst paths
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 \
  -fields {slew cap fanout} -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 2 \
  -fields {slew cap fanout} -format full_clock_expanded -digits 1
