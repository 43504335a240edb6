# Hwamei-VOQ sign-off configuration: the 850 MHz level of release 1.0

include = ["signoff/hwamei_voq.limits.toml", "signoff/hwamei_voq_common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/hwamei_voq/base/1_2_yosys.v"
odb = "build/flow/results/asap7/hwamei_voq/eco/6_final.odb"
gds = "build/flow/results/asap7/hwamei_voq/eco/6_final.gds"

# Functional mode, scan held off by case analysis
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# Scan shift at 100 MHz on both clocks
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
