# ============================================================================
# nlpc_tile.toml       Sign-off configuration of the hardened tile
# ============================================================================

include = "signoff/nlpc_tile.limits.toml"
design  = "designs/nlpc_tile.json"

[files]
synth = "build/nlpc_tile/results/asap7/nlpc_tile/base/1_2_yosys.v"
odb   = "build/nlpc_tile/results/asap7/nlpc_tile/base/6_final.odb"
gds   = "build/nlpc_tile/results/asap7/nlpc_tile/base/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The tile's bench is the top's, where the SRAM stands beside the tile
[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/nlpc_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nlpc_tile.sdc"]

# ----------------------------------------------------------------------------
# Tile boundary budgets (Specification, section 8.1)
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["win_*", "coef_*", "rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.2]

[[timing.port]]
name      = "res_data*"
modes     = ["func"]
output_ns = [-0.06, 0.75]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after floorplan and placement"
