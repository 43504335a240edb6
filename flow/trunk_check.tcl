# The router's check of the repaired block, in a session of its own: signal
# nets in markers beside the trunk lose their wires (trunk_check), and the
# rerouting session after it routes them again
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(HOOKS_DIR)/trunk_repair.tcl
trunk_check
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "Trunk check: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
