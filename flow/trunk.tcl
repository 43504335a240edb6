# Clock trunk pass, between global and detailed routing

# The detailed router keeps the design that it first read for the rest of
# its session: run after pin_access in the global routing stage, it routed
# the trunk without the pass's blockages, and the main routing, run in the
# session of the pass, stopped on the guides of the nets that the pass had
# made special (DRT-0218). So the pass has a session of its own, and the
# detailed routing stage reads the database that it writes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(HOOKS_DIR)/pins_inside.tcl
source $::env(HOOKS_DIR)/trunk_route.tcl
trunk_route
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
puts "Trunk: wrote $::env(RESULTS_DIR)/5_1_grt.odb"
