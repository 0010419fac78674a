# =============================================================================
# clock.tcl            Tile timing repair after the clock tree
# =============================================================================

# The port budgets count from the mean clock arrival at the tile's
# registers, so the constraints are read again once the tree is built and
# before the flow repairs setup and hold at both corners.
set ::clock_tree_built 1
read_sdc $::env(NLPC_SDC_FILE)
estimate_parasitics -placement

# Port hold margin
# The flow times both corners in one session, so its mean-arrival register
# lies a few ps from the one that sign-off picks at each corner. Input hold
# is tightened by 10 ps here, and the written SDC carries that on to global
# route. Outputs keep the budget, because at SS their setup window leaves
# only about 12 ps of FF delay to spare.
set data_inputs [get_ports {rst_n test_mode scan_en scan_in win_data* win_valid
                            win_swap coef_data* coef_beat* coef_strobe}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min -10 $data_inputs

report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Output hold
# repair_timing leaves hold at output ports unrepaired, because it does not
# buffer the net between a port buffer and its port. A buffer goes ahead of
# the port buffer of each port short of 3 ps, a round at a time, and is
# kept from later removal.
set round 0
set added 0
while {$round < 4} {
  set short {}
  foreach port [get_ports {res_data* scan_out}] {
    if {[get_property $port slack_min] < 3} {
      lappend short $port
    }
  }
  if {![llength $short]} {
    break
  }
  foreach port $short {
    set driver [get_pins -of_objects [get_nets [get_name $port]] -filter "direction==output"]
    set input  [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
    incr added
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $input \
      -buffer_name output_hold_$added -net_name output_hold_net_$added
    set_dont_touch [get_cells output_hold_$added]
  }
  estimate_parasitics -placement
  incr round
}
puts "clock: $added buffers ahead of output ports"

# Sign-off loads one corner a session, and its mean-arrival register then
# differs from the one chosen here with both corners loaded. At the first
# tree that moved the slow output budget 15 ps earlier, so setup is repaired
# to 20 ps. Hold keeps 10 ps for the flat timing of the whole block.
repair_timing -setup_margin 20 -hold_margin 10 -repair_tns 100
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
