# Hwamei-VOQ sign-off configuration

include = "signoff/hwamei_voq.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/hwamei_voq/base/1_2_yosys.v"
odb = "build/flow/results/asap7/hwamei_voq/base/6_final.odb"
gds = "build/flow/results/asap7/hwamei_voq/base/6_final.gds"

# Functional mode, scan held off by case analysis
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# Scan shift at 100 MHz on both clocks
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis; the RTL ties scan_out low"

[power]
workload = "test=workload"
