# Sighnaghi-DDC engine, four-channel power-recovered level (ddc_engine_c4_lp): limits from the specification

kind = "block"
kit = "asap7"
cells = 160000                       # ceiling: twice the 80,000 planned for four channels

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeregfile_64x64 = 2.0

[timing]
max_delay_ns = 1.0                   # hclk crossings, under two clk_core periods of synchronizer

# Functional mode clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk_div2"
modes = ["func"]
period_ns = 1.428
uncertainty_ns = [0.008, 0.043]

[[timing.clock]]
name = "clk_div4"
modes = ["func"]
period_ns = 2.856
uncertainty_ns = [0.008, 0.086]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "clk_div4_out"
modes = ["func"]
optional = true
period_ns = 2.856
uncertainty_ns = [0.008, 0.086]

# Scan shift clocks, 100 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "clk_div2"
modes = ["shift"]
optional = true
period_ns = 10.0
uncertainty_ns = [0.008, 0.043]

[[timing.clock]]
name = "clk_div4"
modes = ["shift"]
optional = true
period_ns = 10.0
uncertainty_ns = [0.008, 0.086]

# Converter PHY, west edge
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.290]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 0.290]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

# Event frames, east edge, clk_div4
[[timing.port]]
name = "frame_*"
modes = ["func"]
input_ns = [0.0, 1.3]
output_ns = [0.0, 1.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# AHB-Lite, east edge, hclk
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput, latency and divider alignment from the testbench
[[goal]]
figure = "bench_output_interval_cycles"
max = 64

[[goal]]
figure = "bench_tone_latency_cycles"
max = 22

[[goal]]
figure = "bench_divider_align_cycles"
max = 8

# Outline: a 2:1 rectangle, long east-west, sized at the starting utilization
# of 63%: about 324 x 162 um at four channels
[[goal]]
figure = "die_area_um2"
max = 53000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01

# Power on the workload at TT: 20% below the four-channel level's 175.3 mW
[[goal]]
figure = "power_mw"
max = 140
