kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_64x64 = 2.0, fakeregfile_128x64 = 2.0 }

[timing]
max_delay_ns = 1.176

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rob_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "dc_resp_*"
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[goal]]
figure = "bench_writeback_rate"
min = 2.0

[[goal]]
figure = "bench_commit_rate"
min = 2.0

[[goal]]
figure = "bench_check_rate"
min = 2.0

[[goal]]
figure = "bench_reexec_rate"
min = 1.0

[[goal]]
figure = "bench_writeback_peak"
min = 3

[[goal]]
figure = "bench_commit_peak"
min = 3

[[goal]]
figure = "bench_verdict_latency"
max = 5

[[goal]]
figure = "bench_flush_latency"
max = 4

# Compact outline, fixed: 160.92 x 80.46 um (294 rows of 2,960 sites with a
# 0.54 um core margin), 2:1 with the long edge south, 13% less die area than
# 172.8 x 86.4 um. The synthesized cell and macro area of 1.1, about
# 7,700 um2, fills about 61% of its core.
[[goal]]
figure = "die_area_um2"
min = 12940.0
max = 12960.0
