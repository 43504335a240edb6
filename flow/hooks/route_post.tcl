# After global routing

# Size the clock gates for the clock slew at their flops, on the global
# routing parasitics, before the trunk is routed to their clock pins. The
# limit is CLOCK_GATE_SLEW ps at the slow corner, a few ps under the ECO's
# ECO_CLOCK_SLEW for the difference between these estimates and the
# extracted wires. Moved cells are legalized and their nets routed again.
source $::env(HOOKS_DIR)/gate_slew.tcl
estimate_parasitics -global_routing
set upsized [gate_upsize $::env(CLOCK_GATE_SLEW)]
puts "Clock gates: $upsized made larger for clock slew"
if {$upsized > 0} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  check_placement -verbose
}
