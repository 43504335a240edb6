# Hwamei-VOQ sign-off configuration: the 950 MHz speed grade hwamei_voq_950,
# built with `make LEVEL=hwamei_voq_950` in build/hwamei_voq_950

include = ["signoff/hwamei_voq_950.limits.toml", "signoff/hwamei_voq_common.toml"]
design = "designs/hwamei_voq_950.json"
patience = 4

[files]
synth = "build/hwamei_voq_950/flow/results/asap7/hwamei_voq/base/1_2_yosys.v"
odb = "build/hwamei_voq_950/flow/results/asap7/hwamei_voq/eco/6_final.odb"
gds = "build/hwamei_voq_950/flow/results/asap7/hwamei_voq/eco/6_final.gds"

# Functional mode at 950 MHz, scan held off by case analysis. The SDC takes
# the core period from CORE_PERIOD_PS, as the grade's flow settings give it.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1052" }

# Scan shift at 100 MHz on both clocks, as in the 850 MHz level
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
