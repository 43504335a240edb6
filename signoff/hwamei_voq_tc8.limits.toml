# Hwamei-VOQ sign-off limits of the eight-class derivative hwamei_voq_tc8
# (NUM_TC = 8, 64 VOQs), from the specification: the targets of hwamei_voq
# at 850 MHz on an outline of its own

kind = "block"
kit = "asap7"

# Estimated size is about 62,000 placed instances (first synthesis at NUM_TC = 8:
# 51,005 cells); this is a ceiling at twice that
cells = 124000

[limits]
ir_drop_pct = 3

# Core clock 850 MHz, fabric clock 400 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Functional interfaces
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["crd_*"]
modes = ["func"]
input_ns = [0.0, 0.53]

[[timing.port]]
name = ["ack_*"]
modes = ["func"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = ["disp_*"]
modes = ["func"]
output_ns = [0.0, 0.59]

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# Scan ports, and every port in scan shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeregfile_128x64 = 0.9

# One descriptor in and one packet out every cycle, over the workload run's window
[[goal]]
figure = "bench_accept_pct"
min = 99.9

[[goal]]
figure = "bench_dispatch_pct"
min = 99.9

# Acceptance to earliest dispatch in an idle block with credit
[[goal]]
figure = "bench_idle_latency_cycles"
max = 14
