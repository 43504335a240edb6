# After detailed routing

# Give the held clock trunk its routed wires back
source $::env(HOOKS_DIR)/trunk_route.tcl
trunk_release
