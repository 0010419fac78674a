# ============================================================================
# nlpc_top.sdc         Top-level constraints, modes func and shift
# ============================================================================

# Times in ps, loads in fF. SIGNOFF_MODE selects the mode (func by default).
# NLPC_TEST_PINS_FREE = 1 drops the test-pin case analysis, for a flow run
# that must see shift paths too.

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "nlpc_top.sdc: unknown mode '$mode' (func or shift)"
}
set test_pins_free [expr {[info exists ::env(NLPC_TEST_PINS_FREE)] && $::env(NLPC_TEST_PINS_FREE) eq "1"}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
  set clk_period  1000
  set hclk_period 2500
} else {
  set clk_period  10000
  set hclk_period 10000
}

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

# ----------------------------------------------------------------------------
# Mode pins
# ----------------------------------------------------------------------------

# Functional mode holds scan and test off; shift mode holds both on.
if {!$test_pins_free} {
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  } else {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
  }
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The coefficient SRAM has a typical view alone, so it gets 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Budgets count from the registers' mean clock arrival once the tree is built.
source /opt/signoff/sdc.tcl
set core_edge   [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# ----------------------------------------------------------------------------
# Framer and pulse shaper (clk)
# ----------------------------------------------------------------------------

set framer_inputs [get_ports {in_data[*] in_valid in_swap}]
set_input_delay {*}$core_edge -max 400 $framer_inputs
set_input_delay {*}$core_edge -min 0   $framer_inputs

set shaper_outputs [get_ports {out_data[*] out_valid}]
set_output_delay {*}$core_edge -max 450 $shaper_outputs
set_output_delay {*}$core_edge -min 0   $shaper_outputs

# ----------------------------------------------------------------------------
# AHB-Lite slave (hclk)
# ----------------------------------------------------------------------------

set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$fabric_edge -max 1100 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0    $ahb_inputs

set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}$fabric_edge -max 1100 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0    $ahb_outputs

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------

# rst_n is asynchronous and enters only through two-flop synchronizers, one
# in each domain. Its path to their first stages is bounded by one clk period
# and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# clk and hclk are asynchronous. The acknowledge, the core reset and the
# response cross into hclk through two-flop synchronizers, or are held
# stable until the synchronized acknowledge is seen, so the crossing is
# bounded by one clk period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# The request crosses into clk through a two-flop synchronizer, and its
# payload is held stable while the request is up, so the crossing is
# bounded by one clk period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 0 to 17 shift on clk, chain 18 on hclk, each port with a quarter
# of its clock's period.
set core_chains {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_chains $chain
}
set core_scan_in    [get_ports [lmap chain $core_chains {string cat "scan_in\[$chain\]"}]]
set core_scan_out   [get_ports [lmap chain $core_chains {string cat "scan_out\[$chain\]"}]]
set fabric_scan_in  [get_ports {scan_in[18]}]
set fabric_scan_out [get_ports {scan_out[18]}]

set_input_delay  {*}$core_edge   -max [expr {$clk_period / 4}]  $core_scan_in
set_input_delay  {*}$core_edge   -min 0                         $core_scan_in
set_output_delay {*}$core_edge   -max [expr {$clk_period / 4}]  $core_scan_out
set_output_delay {*}$core_edge   -min 0                         $core_scan_out
set_input_delay  {*}$fabric_edge -max [expr {$hclk_period / 4}] $fabric_scan_in
set_input_delay  {*}$fabric_edge -min 0                         $fabric_scan_in
set_output_delay {*}$fabric_edge -max [expr {$hclk_period / 4}] $fabric_scan_out
set_output_delay {*}$fabric_edge -min 0                         $fabric_scan_out

# Scan data moves only while scan_en is 1, which functional mode never
# allows, so in that mode the scan ports carry no path that counts. Shift
# mode times them.
if {$mode eq "func"} {
  set_false_path -from [get_ports {scan_in[*]}]
  set_false_path -to   [get_ports {scan_out[*]}]
}

# With the test pins free, both are timed as slow inputs on clk, bounded by
# the shift period of 10 ns into either clock's registers: each changes
# only between shift sequences, which run at that period, and sign-off
# holds both by case analysis in each mode. Hold keeps its default check.
if {$test_pins_free} {
  set_input_delay {*}$core_edge -max [expr {$clk_period / 4}] [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_edge -min 0                        [get_ports {scan_en test_mode}]
  set_max_delay 10000 -from [get_ports {scan_en test_mode}]
}
