# Checks after global placement

# Every constraint must match something when the SDC is first read
set sdc_log [file join $::env(LOG_DIR) 1_synth.log]
if {![file exists $sdc_log]} {
  utl::error FLW 940 "Can't check the constraints: $sdc_log is missing"
}
if {![catch {exec grep -E {\[(WARNING|ERROR) STA-[0-9]+\] (([a-z ]+ )?'[^']*' not found|no valid objects)} $sdc_log} unmatched]} {
  puts $unmatched
  utl::error FLW 941 "Constraints name objects that don't exist, see $sdc_log"
}

# Every endpoint must be constrained, and check_setup must be clean
set setup_report [file join $::env(REPORTS_DIR) 3_3_check_setup.rpt]
check_setup -verbose > $setup_report
set file [open $setup_report]
set problems [string trim [read $file]]
close $file
if {$problems ne ""} {
  puts $problems
  utl::error FLW 942 "check_setup is not clean, see $setup_report"
}

# Macros must be fixed, inside the core, on the grid, in R0 or MY, and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::error FLW 943 "Macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    utl::error FLW 944 "Macro $name is in [$inst getOrient], not R0 or MY"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 945 "Macro $name is not inside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    utl::error FLW 946 "Macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 947 "Macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "Place checks: constraints match, check_setup is clean, [llength $macros] macros are legal"

# Supplies reach every pin, port buffers included
source $::env(HOOKS_DIR)/connect.tcl
source $::env(HOOKS_DIR)/supplies.tcl
