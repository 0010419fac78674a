# nlpc_tile: limits from the Scilly-NLPC specification
kind = "block"
kit = "asap7"
cells = 50000

# Core clock: 1.0 GHz at SS, 30 ps setup and 8 ps hold uncertainty
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift: 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Static IR drop: 3% per rail, of which 0.5% is the tile's share
[limits]
ir_drop_pct = 0.5

# Signals and supplies on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline of the frozen design: 55.188 x 105.84 um at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 5842
