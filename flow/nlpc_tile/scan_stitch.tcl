# =============================================================================
# scan_stitch.tcl      One tile chain, stitched by location
# =============================================================================

source $::env(NLPC_ROOT)/flow/common/scan.tcl

set block [ord::get_db_block]

# Six vertical bands of about 9 um, up the west band from scan_in and down
# the east band to scan_out, both on the south edge
set order [scan_order_by_location $block [scan_flops $block] 6]
scan_stitch $block $order scan_in scan_out

estimate_parasitics -placement
