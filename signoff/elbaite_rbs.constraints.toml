# Clocks and ports that the constraints time outside the modes of the locked
# limits. The controllers' own registers run on clk_rx and clk_pcie while
# shifting, the capture triggers run on scan_clk in the functional mode, and
# every interface keeps its budget against scan_clk while shifting.
[[timing.clock]]
name = "scan_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.1]

[[timing.clock]]
name = "clk_rx"
modes = ["shift"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_pcie"
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.335]

[[timing.port]]
name = "pw_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "fl_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "cr_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "rdc_s_*"
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "rdc_n_*"
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "csr_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.67]
output_ns = [0.0, 0.67]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [5.0, 7.5]

[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3
