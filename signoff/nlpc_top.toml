# ============================================================================
# nlpc_top.toml        Sign-off configuration of the top level
# ============================================================================

include = "signoff/nlpc_top.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/nlpc_top/results/asap7/nlpc_top/base/1_2_yosys.v"
odb   = "build/nlpc_top/results/asap7/nlpc_top/base/6_final.odb"
gds   = "build/nlpc_top/results/asap7/nlpc_top/base/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "nlpc_tile"
lef  = "build/nlpc_tile/views/nlpc_tile.lef"
gds  = "build/nlpc_tile/results/asap7/nlpc_tile/base/6_final.gds"
lib  = { slow = "build/nlpc_tile/views/nlpc_tile_slow.lib", fast = "build/nlpc_tile/views/nlpc_tile_fast.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/nlpc_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nlpc_top.sdc"]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset pin, asynchronous; two-flop synchronizers in clk and hclk"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after floorplan and placement"
