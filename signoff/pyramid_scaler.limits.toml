# Pyramid scaler sign-off limits

kind = "block"
kit = "asap7"

# Twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3

# Functional clock and scan shift
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Port budgets
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Routing layers
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis
[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 2.0

# Ingress throughput
[[goal]]
figure = "bench_ingress_samples_per_cycle"
min = 4.0

# Motion search rate
[[goal]]
figure = "bench_search_cycles_per_block"
max = 1536

# Rendition latency
[[goal]]
figure = "bench_max_rendition_latency_cycles"
max = 19

# Outline at RTL freeze: 54% starting utilization of the frozen netlist, 2:1, die 200.88 x 102.624 um
[[goal]]
figure = "die_area_um2"
max = 20616
