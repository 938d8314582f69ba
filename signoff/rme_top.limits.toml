# Oroblanco-RME top level, limits from the specification
kind = "block"
kit = "asap7"
cells = 50000                  # ceiling: twice the planned 25,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.7              # the top's share of the 2.5% static drop a rail, bumps to core pins

[timing]
max_slew_ns = 0.070            # data nets; clock nets are held to 0.045 by the project's own check
max_delay_ns = 0.74            # crossings between pclk and clk, and asynchronous inputs

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7407             # 1.35 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0               # APB at 100 MHz, asynchronous to clk
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.025]

# ray input, west edge
[[timing.port]]
name = ["ray_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# model load, west edge
[[timing.port]]
name = ["load_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

# pixels, notch edges
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# APB, north edge
[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 1.8 }

[[goal]]
figure = "bench_sample_rate_pct"   # sustained workload, worst core, % of one sample per 768/L cycles
min = 90

[[goal]]
figure = "die_area_um2"            # bounding box of the frozen L-shaped outline, 584.01 x 603.99 um
max = 352800
