# Read a detailed-router marker report with the reader of the trunk pass
# (flow/hooks/trunk_route.tcl) or of the trunk repair
# (flow/hooks/trunk_repair.tcl) or of the router's check after the repair
# (trunk_check_markers, with the nets named clknet_* as the trunk), for the
# selftest. TRUNK_READER is pass, repair or check.
source $::env(HOOKS_DIR)/trunk_repair.tcl
switch -- $::env(TRUNK_READER) {
  pass {
    lassign [trunk_markers $::env(TRUNK_REPORT)] count nets
    puts "trunk_report: $count markers naming [llength $nets] nets"
  }
  repair {
    set real [trunk_repair_markers $::env(TRUNK_REPORT) 0]
    puts "trunk_report: [dict size $real] nets in markers that stand without the repair's blockages: [join [lsort [dict keys $real]]]"
  }
  check {
    set is_trunk [dict create]
    foreach name {clknet_a clknet_b clknet_d clknet_e} {
      dict set is_trunk $name 1
    }
    lassign [trunk_check_markers $::env(TRUNK_REPORT) $is_trunk] count beside
    set places [lmap marker $beside {lassign $marker names layer x0 y0; format "%s %s %s %s" $layer $x0 $y0 [join $names ,]}]
    puts "trunk_report: [llength $beside] of $count markers beside the trunk: [join $places {; }]"
  }
  default {
    utl::error FLW 980 "trunk_report: TRUNK_READER is pass, repair or check, not $::env(TRUNK_READER)"
  }
}
