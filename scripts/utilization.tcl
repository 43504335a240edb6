# Utilization and outline

# Run the body again under catch, so that a Tcl error exits with 2 and not 1
if {![info exists guarded]} {
  set guarded 1
  if {[catch {source [info script]} message]} {
    puts "utilization: cannot run: $message"
    exit 2
  }
  exit 0
}

proc stop {message} {
  puts "utilization: cannot run: $message"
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

set target_pct [env_or UTIL_TARGET_PCT 52]
set tolerance_pct [env_or UTIL_TOLERANCE_PCT ""]
set target_aspect [env_or UTIL_ASPECT 1.5]
set aspect_tolerance [env_or UTIL_ASPECT_TOLERANCE ""]

# Load the design
set db_path [env_or UTIL_DB ""]
require_file $db_path "database (UTIL_DB)"
puts "utilization: reading $db_path"
if {[string match *.def $db_path]} {
  set lefs [env_or UTIL_LEFS ""]
  if {$lefs eq ""} {
    stop "a DEF input needs its LEF files in UTIL_LEFS"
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
set dbu [$block getDbUnitsPerMicron]

# Flop cells from Liberty
set libs [env_or UTIL_LIBS ""]
if {$libs eq ""} {
  stop "no Liberty files in UTIL_LIBS"
}
set flop_cells [dict create]
foreach lib $libs {
  require_file $lib "Liberty"
  if {[catch {exec zcat -f $lib | grep -E {^\s*(cell\s*\(|ff\s*\(|ff_bank\s*\()}} lines]} {
    stop "cannot scan $lib"
  }
  set cell ""
  foreach line [split $lines "\n"] {
    if {[regexp {cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {$cell ne ""} {
      dict set flop_cells $cell 1
    }
  }
}
if {[dict size $flop_cells] == 0} {
  stop "the Liberty files describe no flop"
}

proc area_um2 {master} {
  global dbu
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

proc has_pin {master name} {
  return [expr {[$master findMTerm $name] ne "NULL"}]
}

# Scan twin of a plain flop, named by the kit's convention
proc scan_twin {master} {
  set name [$master getName]
  if {![regsub {^DFF([HL])QN?} $name {SDF\1} twin_name]} {
    stop "$name is a flop with no scan twin in the kit"
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL" || ![has_pin $twin SE] || ![has_pin $twin SI]} {
    stop "scan twin $twin_name of $name is not in the libraries"
  }
  return $twin
}

# Sum the areas
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
set swapped 0
set skipped 0
set twins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    incr skipped
    continue
  }
  set name [$master getName]
  if {[dict exists $flop_cells $name] && ![has_pin $master SE]} {
    if {![dict exists $twins $name]} {
      dict set twins $name [scan_twin $master]
    }
    set master [dict get $twins $name]
    incr swapped
  }
  incr cell_count
  set cell_area [expr {$cell_area + [area_um2 $master]}]
}
if {$cell_count == 0} {
  stop "the design has no standard cells"
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
if {$core_area <= 0} {
  stop "the block has no core area"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set aspect [expr {double([$die dx]) / [$die dy]}]

puts [format "utilization: die %.3f x %.3f um, aspect %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $aspect]
puts [format "utilization: core %.3f x %.3f um, %.1f um2, aspect %.3f" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area [expr {double([$core dx]) / [$core dy]}]]
puts [format "utilization: %d standard cells, %.1f um2, %d plain flops counted as scan flops" $cell_count $cell_area $swapped]
puts [format "utilization: %d macros, %.1f um2" $macro_count $macro_area]
puts "utilization: $skipped fill, decap, tap, end-cap and antenna cells left out"
puts [format "utilization: %.2f%% (target %s%%)" $utilization $target_pct]

# Verdict, where tolerances are given
set failures [list]
if {$tolerance_pct ne "" && abs($utilization - $target_pct) > $tolerance_pct} {
  lappend failures [format "utilization %.2f%% is more than %s points from %s%%" $utilization $tolerance_pct $target_pct]
}
if {$aspect_tolerance ne "" && abs($aspect - $target_aspect) > $aspect_tolerance} {
  lappend failures [format "aspect ratio %.3f is more than %s from %s" $aspect $aspect_tolerance $target_aspect]
}
if {[llength $failures] > 0} {
  puts "utilization: FAIL: [join $failures {, }]"
  exit 1
}
if {$tolerance_pct eq ""} {
  puts "utilization: REPORT: no tolerance given, figures only"
  exit 0
}
puts "utilization: PASS"
exit 0
