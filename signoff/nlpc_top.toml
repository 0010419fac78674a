# ============================================================================
# nlpc_top.toml        Sign-off configuration of the top level
# ============================================================================

include = ["signoff/nlpc_top.limits.toml", "signoff/nlpc_top.power.toml"]
design  = "design.json"
patience = 4

# The flow's work folder of the top; -D top_work=FOLDER judges a trial run
# made in another folder
[vars]
top_work = "build/nlpc_top"

[files]
synth = "$top_work/results/asap7/nlpc_top/base/1_2_yosys.v"
odb   = "$top_work/results/asap7/nlpc_top/base/6_final.odb"
gds   = "$top_work/results/asap7/nlpc_top/base/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "nlpc_tile"
lef  = "build/nlpc_tile/views/nlpc_tile.lef"
gds  = "build/nlpc_tile/results/asap7/nlpc_tile/base/6_final.gds"
lib  = { slow = "build/nlpc_tile/views/nlpc_tile_slow.lib", typical = "build/nlpc_tile/views/nlpc_tile_typical.lib", fast = "build/nlpc_tile/views/nlpc_tile_fast.lib" }

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Bump feed points come from signoff/nlpc_top.power.toml. Sign-off adds the
# 4 mW that the specification assumes for the SRAM to the power of its
# typical view (2.8 mW on the workload), so the SRAM counts at about 6.8 mW;
# each tile counts at its own sign-off run's power.
[power]
macro_mw.fakeram_256x128 = 4.0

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
# Ports: drivers and loads, and the budgets of scan shift
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan shift keeps the functional budgets of the data and bus ports
[[timing.port]]
name      = "in_*"
modes     = ["shift"]
input_ns  = [0.0, 0.4]

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes     = ["shift"]
input_ns  = [0.0, 1.1]

[[timing.port]]
name      = ["hreadyout", "hresp", "hrdata*"]
modes     = ["shift"]
output_ns = [0.0, 1.1]

# Scan ports take a quarter of the 10 ns shift period each way
[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.5]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.request", "u_bridge_core.acknowledge"]
reason = "bridge request and acknowledge, each through a two-flop synchronizer into the other domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.bus_address", "u_ahb_slave.bus_write", "u_ahb_slave.bus_write_data"]
to     = ["u_bridge_core.address", "u_bridge_core.write", "u_bridge_core.write_data"]
reason = "bridge payload, held stable while the request is high and captured under the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge_core.response_data"]
to     = ["u_ahb_slave.hrdata"]
reason = "read data, held stable while the acknowledge is high and captured under the synchronized acknowledge"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func"]
reason = "scan inputs carry no data in func mode, where scan_en holds every scan flip-flop on its functional input"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset pin, asynchronous; two-flop synchronizers in clk and hclk"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "AHB-Lite: NONSEQ and SEQ transfers are served alike, so only htrans[1] is read"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after floorplan and placement"
