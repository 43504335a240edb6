# Clock trunk repair on the routed block, in a session of its own

# The detailed router keeps the design that it first read for the rest of
# its session (flow/trunk.tcl), so the repair does not share the ECO's.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(HOOKS_DIR)/trunk_repair.tcl
trunk_repair
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "Trunk repair: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
