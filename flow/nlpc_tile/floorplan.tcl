# =============================================================================
# floorplan.tcl        Tile pin placement on the south edge
# =============================================================================

# The tile stands in R0 with every signal pin on its south edge, facing the
# window registers and the output capture in the top. Pins run west to east
# in this order: test inputs, control and coefficient broadcast, the window
# by offset, the result in bit order, then scan_out. clk sits in the middle.

source $::env(NLPC_ROOT)/flow/common/pins.tcl

set block [ord::get_db_block]

# =============================================================================
# Pin order
# =============================================================================

set west_pins [concat \
  [port_names $block scan_in scan_en test_mode rst_n win_valid win_swap coef_strobe] \
  [bus_bits $block coef_beat] \
  [bus_bits $block coef_data] \
  [bus_bits $block win_data]]
set east_pins [concat \
  [bus_bits $block res_data] \
  [port_names $block scan_out]]

# clk goes in the slot nearest the middle of the edge
set ordered [concat $west_pins $east_pins]
set middle  [expr {[llength $ordered] / 2}]
set ordered [linsert $ordered $middle clk]

check_pin_order $block $ordered

# =============================================================================
# Placement on M5
# =============================================================================

set die      [$block getDieArea]
set margin   1.0
set x_first  [expr {[ord::dbu_to_microns [$die xMin]] + $margin}]
set x_last   [expr {[ord::dbu_to_microns [$die xMax]] - $margin}]

place_pins_on_edge $block $ordered bottom M5 $x_first $x_last
