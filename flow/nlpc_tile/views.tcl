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

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/nlpc_tile.lef
}
