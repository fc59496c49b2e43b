kind = "block"
kit = "asap7"

# about 50,000 cells are planned; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_128x64 = 1.8
fakeram_256x64 = 1.2

# clocks in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ahb_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.035]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# descriptor and feedback links
[[timing.port]]
name = ["desc_valid", "desc_data*", "fb_valid", "fb_data*"]
modes = ["func"]
input_ns = [0.0, 0.45]

# through-bus
[[timing.port]]
name = ["thru_in*"]
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = ["thru_out*"]
modes = ["func"]
output_ns = [0.0, 0.555]

# plane ports
[[timing.port]]
name = ["plane*_valid", "plane*_data*"]
modes = ["func"]
output_ns = [0.0, 0.61]

# configuration slave
[[timing.port]]
name = ["ahb_h*"]
modes = ["func"]
input_ns = [0.0, 0.9]

# throughput and latency, from the bench's FIGURE lines
[[goal]]
figure = "bench_selections_per_kcycle"
min = 1000

[[goal]]
figure = "bench_feedback_per_kcycle"
min = 500

[[goal]]
figure = "bench_desc_latency_cycles"
max = 9

[[goal]]
figure = "bench_thru_latency_cycles"
min = 2
max = 2

# outline fixed at RTL freeze: 271.03 x 150.66 um, 52% starting utilization at 1.8:1
[[goal]]
figure = "die_area_um2"
max = 40833
