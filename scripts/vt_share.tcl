# Threshold flavour share

# Run the body again under catch, so that a Tcl error exits with 2 and not 1
if {![info exists guarded]} {
  set guarded 1
  if {[catch {source [info script]} message]} {
    puts "vt_share: cannot run: $message"
    exit 2
  }
  exit 0
}

proc stop {message} {
  puts "vt_share: cannot run: $message"
  exit 2
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc require_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    stop "$what '$path' is missing"
  }
}

set max_slvt_pct [env_or VT_MAX_SLVT_PCT 28]

# Load the design
set db_path [env_or VT_DB ""]
require_file $db_path "database (VT_DB)"
puts "vt_share: reading $db_path"
if {[string match *.def $db_path]} {
  set lefs [env_or VT_LEFS ""]
  if {$lefs eq ""} {
    stop "a DEF input needs its LEF files in VT_LEFS"
  }
  foreach lef $lefs {
    require_file $lef "LEF"
    read_lef $lef
  }
  read_def $db_path
} else {
  read_db $db_path
}
set block [ord::get_db_block]

# Count standard cells by flavour; physical-only cells are left out
set flavours {SL SLVT L LVT R RVT SRAM SRAM}
set counts [dict create]
set areas [dict create]
foreach {suffix flavour} $flavours {
  dict set counts $flavour 0
  dict set areas $flavour 0.0
}
set skipped 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || ![string match CORE* $type]} {
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    incr skipped
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> suffix] || ![dict exists $flavours $suffix]} {
    stop "cannot tell the flavour of [$master getName]"
  }
  set flavour [dict get $flavours $suffix]
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  stop "the design has no standard cells"
}
set total_area [tcl::mathop::+ {*}[dict values $areas]]

puts "vt_share: $total standard cells ($skipped fill, decap, tap and antenna cells left out)"
puts [format "  %-6s %8s %8s %12s %8s" flavour cells share "area (um2)" share]
foreach flavour {LVT SLVT RVT SRAM} {
  set count [dict get $counts $flavour]
  set area [dict get $areas $flavour]
  puts [format "  %-6s %8d %7.2f%% %12.1f %7.2f%%" $flavour $count [expr {100.0 * $count / $total}] $area [expr {100.0 * $area / $total_area}]]
}

# Verdict on the cell count
set slvt_pct [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$slvt_pct > $max_slvt_pct} {
  puts [format "vt_share: FAIL: SLVT is %.2f%% of the standard cells, above %s%%" $slvt_pct $max_slvt_pct]
  exit 1
}
puts [format "vt_share: PASS: SLVT is %.2f%% of the standard cells (limit %s%%)" $slvt_pct $max_slvt_pct]
exit 0
