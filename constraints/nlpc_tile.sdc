# =============================================================================
# nlpc_tile.sdc        Tile constraints by mode
# =============================================================================

# Times in ps and loads in fF, the units of the ASAP7 libraries. The mode is
# func, shift or merged. Merged times the func clock with scan_en and
# test_mode left free, so that the flow repairs the shift paths as well.
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift merged}} {
  error "nlpc_tile.sdc: unknown mode '$mode'"
}

# =============================================================================
# Clock
# =============================================================================

set clock_period [expr {$mode eq "shift" ? 10000 : 1000}]

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# =============================================================================
# Test controls
# =============================================================================

# Functional mode: scan shift off and the test overrides off, so the clock
# gates and the reset act as in operation.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Scan shift mode: every flop shifts and every clock gate is open.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# =============================================================================
# Boundary
# =============================================================================

set data_inputs [get_ports {rst_n test_mode scan_en scan_in win_data* win_valid
                            win_swap coef_data* coef_beat* coef_strobe}]
set data_outputs [get_ports {res_data* scan_out}]

# The window registers beside the tile drive each input
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs

# The clock port gets its driver everywhere except in the session that
# writes the timing views (NLPC_TIMING_VIEW=1), because write_timing_model
# would count the driver into every arc of the views.
set timing_view [expr {[info exists ::env(NLPC_TIMING_VIEW)] && $::env(NLPC_TIMING_VIEW)}]
if {!$timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]
}

# A repeater input and about 40 um of top-level wire
set_load 10 $data_outputs

set_max_transition 320 [current_design]

# Tile boundary budgets (Scilly-NLPC Nonlinearity Precompensator, section
# 8.1), counted from the mean clock arrival at the tile's registers
#   inputs   settle by 200 ps, may change from 0 ps
#   outputs  settle by 250 ps, so 1000 - 250 = 750 ps remain outside
#            hold for at least 60 ps, so the minimum output delay is -60 ps
# The same budgets stand in shift mode, where they leave ample margin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 200 $data_inputs
set_input_delay  {*}$outside -min 0   $data_inputs
set_output_delay {*}$outside -max 750 $data_outputs
set_output_delay {*}$outside -min -60 $data_outputs
