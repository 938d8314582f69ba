# Oroblanco-RME ray core (hardened partition), limits from the specification
kind = "block"
kit = "asap7"
cells = 140000                 # ceiling: twice the planned 70,000 cells a core

[limits]
ir_drop_pct = 0.8              # the core's share of the 2.5% static drop a rail

[timing]
max_slew_ns = 0.070            # data nets; clock nets are held to 0.045 by the project's own check

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7407             # 1.35 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.025]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_64x256 = 3.0, fakeregfile_64x64 = 1.2 }

[[goal]]
figure = "bench_sample_rate_pct"   # sustained workload, worst core, % of one sample per 768/L cycles
min = 90

[[goal]]
figure = "die_area_um2"            # outline fixed at RTL freeze: 269.46 x 179.55 um, 3:2 at 62% utilization
min = 48300
max = 48400
