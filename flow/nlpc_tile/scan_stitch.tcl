# =============================================================================
# scan_stitch.tcl      One tile chain, stitched by location
# =============================================================================

source $::env(NLPC_ROOT)/flow/common/scan.tcl

set block [ord::get_db_block]

# Six vertical bands of about 9 um, up the west band from scan_in and down
# the east band to scan_out, both on the south edge
set order [scan_order_by_location $block [scan_flops $block] 6]
scan_stitch $block $order scan_in scan_out

# =============================================================================
# scan_out buffer
# =============================================================================

# Port buffering met scan_out while a tie cell drove it, so it has no
# buffer of its own. The last flop drives one now, placed at the port.
set port       [$block findBTerm scan_out]
set chain_net  [$port getNet]
set port_net   [odb::dbNet_create $block scan_out_port]
set buffer     [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_buffer]
$port disconnect
$port connect $port_net
[$buffer findITerm A] connect $chain_net
[$buffer findITerm Y] connect $port_net
set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
$buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 2000}]
$buffer setPlacementStatus PLACED

estimate_parasitics -placement
