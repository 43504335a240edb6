# Hwamei-VOQ sign-off configuration: the eight-class derivative
# hwamei_voq_tc8 (NUM_TC = 8) at 850 MHz on an outline of its own, built
# with `make LEVEL=hwamei_voq_tc8` in build/hwamei_voq_tc8

include = ["signoff/hwamei_voq_tc8.limits.toml", "signoff/hwamei_voq_common.toml"]
design = "designs/hwamei_voq_tc8.json"
patience = 4

[files]
synth = "build/hwamei_voq_tc8/flow/results/asap7/hwamei_voq/base/1_2_yosys.v"
odb = "build/hwamei_voq_tc8/flow/results/asap7/hwamei_voq/eco/6_final.odb"
gds = "build/hwamei_voq_tc8/flow/results/asap7/hwamei_voq/eco/6_final.gds"

# Functional mode, scan held off by case analysis
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# Scan shift at 100 MHz on both clocks
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
