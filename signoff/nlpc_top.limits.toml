# nlpc_top: limits from the Scilly-NLPC specification
kind = "block"
kit = "asap7"
cells = 26000

# Core clock: 1.0 GHz at SS, 30 ps setup and 8 ps hold uncertainty
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Fabric clock: 400 MHz, 75 ps setup and 8 ps hold uncertainty
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift: 100 MHz on both clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Framer input: 400 ps input delay
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.4]

# Pulse-shaper output: 450 ps output delay
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.45]

# AHB-Lite: 1.1 ns each way
[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes = ["func"]
input_ns = [0.0, 1.1]

[[timing.port]]
name = ["hreadyout", "hresp", "hrdata*"]
modes = ["func"]
output_ns = [0.0, 1.1]

# Static IR drop: 3% per rail, of which 2.5% is the top's share
[limits]
ir_drop_pct = 2.5

# Signals on M1 to M7, power alone on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Coefficient SRAM counted at 4 mW
[power]
macro_mw.fakeram_256x128 = 4.0

# Throughput: 16 corrected symbols every cycle, no bubbles
[[goal]]
figure = "bench_symbols_per_cycle"
min = 16

# Latency: constant and at most 12 cycles
[[goal]]
figure = "bench_latency_cycles"
max = 12

# Outline: a rectangle of aspect 2:1
[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01

# Outline of the frozen design: 534.6 x 267.3 um, from 58% tile utilization
[[goal]]
figure = "die_area_um2"
max = 142900
