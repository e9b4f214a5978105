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

# 1.0 GHz speed grade: the core clock's interface budgets keep their share of
# the cycle at 850 MHz (40% for load pipes and store commit, 45% for cache
# return and cache request, 50% for ROB commit, verdict and flush).
# The longest bound is one fabric period, for hresetn, which arrives 1.0 ns
# after its hclk edge and enters the core clock's reset synchronizer.
[timing]
max_delay_ns = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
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
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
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
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "dc_resp_*"
modes = ["func"]
input_ns = [0.0, 0.450]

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

# Same outline as release 1.0: 172.8 x 86.4 um, 2:1 with the long edge south.
[[goal]]
figure = "die_area_um2"
min = 14929.0
max = 14931.0
