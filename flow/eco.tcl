# Timing ECO on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Annotate each corner from the extraction of the routed block
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
puts "ECO: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Take out the fill, so that new cells find room
remove_fillers

# Lock every placed cell, so that only new and resized cells move
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Clock gates were sized for the clock slew at their flops after global
# routing (route_post.tcl). Their clock pins end the trunk, which is routed
# and held, so a gate can't change here: the ones over ECO_CLOCK_SLEW ps at
# the slow corner on the extracted parasitics are listed.
source $::env(HOOKS_DIR)/gate_slew.tcl
set over [gate_over $::env(ECO_CLOCK_SLEW)]
foreach entry $over {
  puts [format "ECO: clock gate %s: clock slew %.1f ps over %s ps" {*}$entry $::env(ECO_CLOCK_SLEW)]
}
puts "ECO: [llength $over] clock gates over the clock slew limit"

# The clock trunk's nets are not buffered. Its wires stay regular: held as
# special nets, the trunk made the router crash when it wrote the access
# points back (route_detail_pre.tcl). Its cells are left free: dont_touch on
# the clock gates stopped the design repair from buffering the test enable
# that reaches their SE pins (RSZ-3006). A trunk cell that repair resizes has
# its nets routed again below, like any other.
source $::env(HOOKS_DIR)/clock_nets.tcl
set trunk [clock_trunk_nets $::env(CLOCK_PORTS)]
set_dont_touch [get_nets [lmap net $trunk {$net getName}]]

# Repair slew, capacitance and fanout on the routed parasitics. The third
# run's clock gate copies loaded one scan_en branch (73 pins) to 0.3255 ns of
# slew at SS against the 0.32 ns limit, which the estimates before routing
# did not show.
source $::env(HOOKS_DIR)/route_pre.tcl
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose

# Repair setup and hold at both corners
repair_timing_helper

# Legalize the new and resized cells, then release the rest. A resized
# cell keeps its lock, and on the repaired netlist an upsized buffer
# overlapped a locked neighbour, which detailed placement could then not
# mend (DPL-0033), so each cell whose master changed is freed first.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before $name] &&
      [dict get $before $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Rip up the nets of every new or resized cell, and route them again
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
}
# Route again the nets of every marker that the router left
set markers 0
if {[info exists ::env(ECO_DRC_REPORT)] && [file readable $::env(ECO_DRC_REPORT)]} {
  set report [open $::env(ECO_DRC_REPORT)]
  while {[gets $report line] >= 0} {
    if {![regexp {^\s*srcs:} $line]} continue
    incr markers
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        utl::error FLW 950 "ECO: net $name of a router marker is not in the block"
      }
      dict set nets [$net getName] $net
    }
  }
  close $report
}
puts "ECO: $markers router markers left by detailed routing"

dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $changed new or resized cells, [dict size $nets] nets to route again"
global_route -end_incremental

# The router can stop on a pin of an untouched net that lost its access
# points beside the new cells (DRT-1231). Those nets are routed again too.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1} message]
  set text [utl::teeStringEnd]
  if {!$failed} break
  set pins [lsort -unique [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {set pin}]]
  if {$attempt >= 4 || [llength $pins] == 0} {
    error $message
  }
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 951 "ECO: no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "ECO: [$net getName] routed again for pin $pin"
  }
}

# Fill the rows again and connect the new cells' supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "ECO: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
