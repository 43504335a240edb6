# Before detailed routing

source $::env(HOOKS_DIR)/pins_inside.tcl

# Give the trunk nets their routed wires back before the main routing. With
# the trunk held as special nets, the router crashed when it wrote the
# access points back at the end of the sixth run's routing (in
# dbITerm::setAccessPoint). As regular wires the trunk stays where the pass
# put it unless the router rips a net up to mend a marker; the audit counts
# what that costs.
source $::env(HOOKS_DIR)/trunk_route.tcl
trunk_release

# The pass took the trunk nets' guides away, and the router needs guides
# for every regular net. The global routing stage wrote all guides to
# route.guide before the pass: read them again, in place of the database's.
foreach net [[ord::get_db_block] getNets] {
  $net clearGuides
}
read_guides $::env(RESULTS_DIR)/route.guide
