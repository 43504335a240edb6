# Signal nets freed by the clock trunk repair, routed again with the rest
# held, in a session of its own
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(HOOKS_DIR)/trunk_repair.tcl
trunk_reroute
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "Trunk reroute: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
