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

# Inputs settle by 200 ps and may change from 0 ps; outputs settle by 250 ps
# (750 ps before the next edge) and hold for 60 ps
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.2]
output_ns = [-0.06, 0.75]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10
against   = "mean"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after floorplan and placement"
