kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

[[timing.clock]]
name = ["clk_sample"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_fabric"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 0.58]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_cycles_per_output"
max = 16.0

[[goal]]
figure = "die_area_um2"
min = 31820
max = 31835
