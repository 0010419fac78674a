# =============================================================================
# report_timing.tcl    Timing and area summary of a stage database
# =============================================================================

# Run by the flow's 'make run' with REPORT_ODB, REPORT_SDC and
# REPORT_CORNER set. One corner is loaded, as sign-off loads one.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set ::env(CORNERS) $::env(REPORT_CORNER)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Summary
puts "corner $::env(REPORT_CORNER)"
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
puts "instances [llength [[ord::get_db_block] getInsts]]"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Worst paths
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 \
  -fields {slew cap fanout} -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format end
