kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 3.0, fakeregfile_128x64 = 4.0, fakeregfile_64x64 = 4.0 }

[[timing.clock]]
name = "clk_rx"
modes = ["func", "capture"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_pcie"
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.0]

[[timing.port]]
name = "rx_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.335]

[[timing.port]]
name = "pw_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "fl_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "cr_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "rdc_s_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "rdc_n_*"
modes = ["func", "capture"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 0.67]
output_ns = [0.0, 0.67]

[[goal]]
figure = "bench_rx_gbps"
min = 400

[[goal]]
figure = "bench_first_beat_ns"
max = 18

[[goal]]
figure = "die_area_um2"
max = 33800
