# Reassembly cache slice: limits of the specification
kind = "block"
kit = "asap7"

# about 48,000 cells planned, doubled as a ceiling
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# static IR drop at the slow corner, with the specification's macro powers
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 1.2
macro_mw.fakeram7_64x21 = 0.4

[timing]
max_delay_ns = 1.0

# fast clocks in functional and at-speed capture modes
[[timing.clock]]
name = ["clk_core", "clk_core_pll"]
modes = ["func", "capture"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0333]

[[timing.clock]]
name = ["clk_dma", "clk_dma_pll"]
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# raw PLL clocks at the controllers, in any mode
[[timing.clock]]
name = "clk_core_pll"
period_ns = 1.111
uncertainty_ns = [0.008, 0.0333]

[[timing.clock]]
name = "clk_dma_pll"
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# clk_cfg, scan_clk, and the domain clocks in scan shift
[[timing.clock]]
name = "*"
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# arrival stream
[[timing.port]]
name = "arrival_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# delivery stream
[[timing.port]]
name = "delivery_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

# host AXI master
[[timing.port]]
name = "host_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# register port
[[timing.port]]
name = "cfg_*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan pins, and the other ports on the shift clock
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "arrival_*", "delivery_*", "host_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# loads of the south-edge ports
[[timing.port]]
name = ["cfg_*", "scan_out*"]
load_ff = 10

# drivers and loads of every other port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# throughput of the sustained workload
[[goal]]
figure = "bench_arrival_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_delivery_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_segments_per_kcycle"
min = 500

# outline at RTL freeze: 1.6:1, 56% starting utilization
[[goal]]
figure = "die_area_um2"
max = 32765

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61
