# Hwamei-VOQ flow constraints

# The flow times the functional mode with scan_en left free, so that the
# scan inputs of the flops keep their hold checks and get hold repair
set ::scan_en_free 1
source $::env(PROJECT_DIR)/constraints/func.sdc

# scan_en only switches while the clocks run at the shift rate, so it is
# bounded to one core period from the pin without a clock
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_en]
# Hold is not checked on the static scan enable
set_false_path -hold -from [get_ports scan_en]
