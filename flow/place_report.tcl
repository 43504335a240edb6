# Placement report at the slow corner in functional mode

source $::env(SCRIPTS_DIR)/util.tcl

# One corner in the session, as sign-off times it
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(REPORT_ODB)
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(REPORTS_DIR)

# Worst setup paths
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $report_dir/3_place_func_ss_paths.rpt
report_checks -path_delay max -group_path_count 40 -format end -digits 1 \
  > $report_dir/3_place_func_ss_endpoints.rpt
puts "Timing (func, slow, placement parasitics):"
report_wns -digits 1
report_tns -digits 1
foreach clock {core_clk fab_clk} {
  set path [lindex [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1] 0]
  if {$path ne ""} {
    puts [format "  %s worst slack %.1f ps" $clock [get_property $path slack]]
  }
}
set violating [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
puts "  setup endpoints below zero: $violating"

# Size
set cells 0
set taps 0
set cell_area 0.0
set macro_area 0.0
set slvt 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts "Size:"
puts [format "  outline %.3f x %.3f um, core %.3f x %.3f um" [expr {double([$die dx]) / $dbu}] \
  [expr {double([$die dy]) / $dbu}] [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "  %d standard cells (%.1f um2), %d taps, macros %.1f um2" $cells $cell_area $taps $macro_area]
puts [format "  utilization %.1f%% of the core, taps left out" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "  SLVT %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# Rectangles for the picture, coloured by unit
set file [open $report_dir/3_place_boxes.txt w]
puts $file [format "outline %.3f %.3f %.3f %.3f" 0 0 [expr {double([$die dx]) / $dbu}] \
  [expr {double([$die dy]) / $dbu}]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    continue
  } else {
    set kind [lindex [split [$inst getName] .] 0]
  }
  set box [$inst getBBox]
  puts $file [format "%s %.3f %.3f %.3f %.3f" $kind [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    set box [$pin getBBox]
    puts $file [format "pin %.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $dbu - 0.3}] \
      [expr {double([$box yMin]) / $dbu - 0.3}] [expr {double([$box xMax]) / $dbu + 0.3}] [expr {double([$box yMax]) / $dbu + 0.3}]]
  }
}
close $file
puts "Placement report: written to $report_dir"
