kind = "block"
kit = "asap7"
cells = 100000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "cdef_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M6"

[power]
mode = "func"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 2.0

[[goal]]
figure = "bench_lane_rate_permille"
min = 800

# Outline of the frozen RTL at 54% starting utilization, 176.742 by 264.600 um
[[goal]]
figure = "die_area_um2"
max = 46766
