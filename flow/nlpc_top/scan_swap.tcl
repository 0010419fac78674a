# ============================================================================
# scan_swap.tcl        Top flops to scan flops after floorplan
# ============================================================================

source $::env(NLPC_ROOT)/flow/common/scan.tcl

scan_swap_flops [ord::get_db_block] scan_en
