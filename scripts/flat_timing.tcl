# ============================================================================
# flat_timing.tcl      Flat timing of the top with all 16 tiles
# ============================================================================
#
# Run in sta, one corner a session:
#   sta -no_init -exit scripts/flat_timing.tcl  with env CORNER (slow|fast),
#   MODE (func|shift), TOP_NETLIST, TOP_SPEF, TILE_NETLIST, TILE_SPEF, OUT.

set corner  $::env(CORNER)
set mode    $::env(MODE)
set out_dir $::env(OUT)
file mkdir $out_dir
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set corner_tag [dict get {slow SS fast FF} $corner]
foreach lib [glob $platform/asap7sc7p5t_*_\[LRS\]*VT_${corner_tag}_nldm_*.lib*] {
  if {[string match *SRAM* $lib] || [string match *250407* $lib]} { continue }
  read_liberty -corner default $lib
}
foreach lib [glob -nocomplain $platform/asap7sc7p5t_DFFHQNV*_*VT_${corner_tag}_nldm_FAKE.lib] {
  read_liberty $lib
}
read_liberty $platform/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design nlpc_top

set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

read_spef $::env(TOP_SPEF)
set tiles [get_cells -hierarchical -filter "ref_name == nlpc_tile"]
if {[llength $tiles] != 16} {
  puts "FLAT FAIL: expected 16 tiles, found [llength $tiles]"
  exit 1
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out_dir/hold.rpt
report_check_types -violators > $out_dir/violators.rpt
set unconstrained [llength [sta::unconstrained_endpoints]]

set line [format "FLAT %s %s setup_ns %.4f hold_ns %.4f unconstrained %d" \
  $mode $corner [expr {$setup * 1e9}] [expr {$hold * 1e9}] $unconstrained]
puts $line
set handle [open $out_dir/summary.txt w]
puts $handle $line
close $handle

# Setup is judged at the slow corner only; hold at both
set failed [expr {$hold < 0 || $unconstrained > 0}]
if {$corner eq "slow" && $setup < 0} { set failed 1 }
if {$failed} {
  puts "FLAT FAIL"
  exit 1
}
puts "FLAT PASS"
