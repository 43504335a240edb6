# Read a detailed-router marker report with the reader of the trunk pass
# (flow/hooks/trunk_route.tcl) or of the trunk repair
# (flow/hooks/trunk_repair.tcl), for the selftest. TRUNK_READER is pass or
# repair.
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
  default {
    utl::error FLW 980 "trunk_report: TRUNK_READER is pass or repair, not $::env(TRUNK_READER)"
  }
}
