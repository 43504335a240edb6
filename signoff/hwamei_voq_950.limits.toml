# Hwamei-VOQ 950 MHz speed grade sign-off limits, from the specification.
# The grade is the same block on the same outline, pins and product rules,
# with the core clock at 950 MHz; the interface budgets keep their values in ps.

kind = "block"
kit = "asap7"

# Planned size is about 50,000 placed instances; this is a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3

# Core clock 950 MHz, fabric clock 400 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.052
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

# Macro power of the 850 MHz grade scaled by the clock ratio 1176/1052
[power]
macro_mw.fakeram_256x128 = 1.68
macro_mw.fakeregfile_128x64 = 1.01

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

# Outline fixed at RTL freeze: die 190.35 x 126.90 um, 3:2, from 52% utilization
[[goal]]
figure = "die_area_um2"
min = 24150
max = 24160
