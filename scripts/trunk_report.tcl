# Read a detailed-router marker report with the trunk pass's reader
# (flow/hooks/trunk_route.tcl), for the selftest
source $::env(HOOKS_DIR)/trunk_route.tcl
lassign [trunk_markers $::env(TRUNK_REPORT)] count nets
puts "trunk_report: $count markers naming [llength $nets] nets"
