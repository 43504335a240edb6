# Clock insertion delay and skew

# Run the body again under catch, so that a Tcl error exits with 2 and not 1
if {![info exists guarded]} {
  set guarded 1
  if {[catch {source [info script]} message]} {
    puts "clock_tree: cannot run: $message"
    exit 2
  }
  exit 0
}

proc stop {message} {
  puts "clock_tree: cannot run: $message"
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

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set corner [env_or CLOCK_CORNER slow]
set clock_names [env_or CLOCK_NAMES "core_clk fab_clk"]
set limited [env_or CLOCK_LIMITED core_clk]
set max_insertion [env_or CLOCK_MAX_INSERTION_PS 350]
set max_skew [env_or CLOCK_MAX_SKEW_PS 80]
set expected_macros [env_or CLOCK_MACROS ""]
# The chip balances its neighbours to this register mean of the limited
# clock, so a level whose tree moves it further misses their hold margin
set target_register_mean [env_or CLOCK_REGISTER_MEAN_PS ""]
set register_mean_tolerance [env_or CLOCK_REGISTER_MEAN_TOLERANCE_PS 10]

# Read Liberty of this corner
set libs [env_or CLOCK_LIBS ""]
if {$libs eq ""} {
  stop "no Liberty files in CLOCK_LIBS for corner $corner"
}
suppress_message STA 1212
foreach lib $libs {
  require_file $lib "Liberty"
  read_liberty $lib
}
set_cmd_units -time ps

# Load the design
set db_path [env_or CLOCK_DB ""]
require_file $db_path "database (CLOCK_DB)"
puts "clock_tree: corner $corner, [llength $libs] Liberty files, reading $db_path"
if {[string match *.def $db_path]} {
  set lefs [env_or CLOCK_LEFS ""]
  if {$lefs eq ""} {
    stop "a DEF input needs its LEF files in CLOCK_LEFS"
  }
  foreach lef $lefs {
    require_file $lef "LEF"
    read_lef $lef
  }
  read_def $db_path
} else {
  read_db $db_path
}
set sdc [env_or CLOCK_SDC ""]
require_file $sdc "SDC (CLOCK_SDC)"
read_sdc $sdc

# Parasitics from SPEF, or estimated from placement
set spef [env_or CLOCK_SPEF ""]
if {$spef ne ""} {
  require_file $spef "SPEF"
  read_spef $spef
  puts "clock_tree: parasitics from $spef"
} else {
  set rc_script [env_or CLOCK_RC_TCL ""]
  require_file $rc_script "wire RC script (CLOCK_RC_TCL)"
  source $rc_script
  estimate_parasitics -placement
  puts "clock_tree: parasitics estimated from placement"
}

# Time the tree without derates, so that the figures are the corner's own
set_propagated_clock [all_clocks]
unset_timing_derate
puts "clock_tree: propagated clocks, derates removed"

# Sinks: register clock pins and macro clock pins
set macro_pins [list]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} [$inst getName]]]
  if {[llength $cell] != 1} {
    stop "macro [$inst getName] is not in the timing netlist"
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      lappend macro_pins $pin
    }
  }
}

# Macro pins can be listed by all_registers too, so take each pin once
set candidates [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin is_register_clock]} {
    dict set candidates [get_full_name $pin] [list register $pin]
  }
}
foreach pin $macro_pins {
  dict set candidates [get_full_name $pin] [list macro $pin]
}
sta::find_timing 1

set arrivals [dict create]
set unclocked 0
foreach {pin_name candidate} $candidates {
  lassign $candidate kind pin
  set pin_clocks [get_property $pin clocks]
  if {[llength $pin_clocks] == 0} {
    incr unclocked
    continue
  }
  if {[llength $pin_clocks] > 1} {
    stop "[get_full_name $pin] is reached by [llength $pin_clocks] clocks"
  }
  set name [get_name $pin_clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    stop "no rising arrival at [get_full_name $pin]"
  }
  dict lappend arrivals $name [list $kind $arrival [get_full_name [get_cells -of_objects $pin]]]
}
if {$unclocked > 0} {
  puts "clock_tree: note: $unclocked register clock pins carry no clock"
}

# Report each clock
set failures [list]
foreach name $clock_names {
  set clock [get_clocks -quiet $name]
  if {[llength $clock] == 0} {
    stop "the SDC defines no clock $name"
  }
  if {![dict exists $arrivals $name]} {
    stop "clock $name reaches no register or macro clock pin"
  }
  set source [lindex [get_property $clock sources] 0]
  set source_arrival [get_property $source arrival_max_rise]
  if {![string is double -strict $source_arrival] || abs($source_arrival) > 1e6} {
    set source_arrival 0.0
  }

  set all [list]
  set registers [list]
  set macros [list]
  set macro_cells [dict create]
  foreach entry [dict get $arrivals $name] {
    lassign $entry kind arrival owner
    if {$kind eq "macro"} {
      dict set macro_cells $owner 1
    }
    set latency [expr {$arrival - $source_arrival}]
    lappend all $latency
    if {$kind eq "macro"} {
      lappend macros $latency
    } else {
      lappend registers $latency
    }
  }
  set minimum [tcl::mathfunc::min {*}$all]
  set maximum [tcl::mathfunc::max {*}$all]
  set skew [expr {$maximum - $minimum}]
  puts [format "clock_tree: %s at %s: %d sinks, %d registers and %d pins of %d macros" \
    $name $corner [llength $all] [llength $registers] [llength $macros] [dict size $macro_cells]]
  set insertion_note ""
  set skew_note ""
  if {$name in $limited} {
    set insertion_note " (limit $max_insertion)"
    set skew_note " (limit $max_skew)"
  }
  puts [format "  insertion delay  min %.1f  mean %.1f  max %.1f ps%s" $minimum [mean $all] $maximum $insertion_note]
  puts [format "  skew             %.1f ps%s" $skew $skew_note]
  if {[llength $macros] > 0 && [llength $registers] > 0} {
    set register_mean [mean $registers]
    set leads [lmap latency $macros {expr {$register_mean - $latency}}]
    puts [format "  macro clock pins %.1f ps ahead of the register mean %.1f ps (%.1f to %.1f)" \
      [mean $leads] $register_mean [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
  }

  if {$name ni $limited} {
    continue
  }
  if {$maximum > $max_insertion} {
    lappend failures [format "%s insertion %.1f ps above %s" $name $maximum $max_insertion]
  }
  if {$skew > $max_skew} {
    lappend failures [format "%s skew %.1f ps above %s" $name $skew $max_skew]
  }
  if {$target_register_mean ne "" && [llength $registers] > 0} {
    set register_mean [mean $registers]
    set offset [expr {$register_mean - $target_register_mean}]
    puts [format "  register mean    %.1f ps, %+.1f ps from the target %s ps (limit %s)" \
      $register_mean $offset $target_register_mean $register_mean_tolerance]
    if {abs($offset) > $register_mean_tolerance} {
      lappend failures [format "%s register mean %.1f ps is %+.1f ps from %s" \
        $name $register_mean $offset $target_register_mean]
    }
  }
  if {$expected_macros ne "" && [dict size $macro_cells] != $expected_macros} {
    lappend failures "$name reaches [dict size $macro_cells] macros, not $expected_macros"
  }
}

# Verdict
if {[llength $failures] > 0} {
  puts "clock_tree: FAIL at $corner: [join $failures {, }]"
  exit 1
}
puts "clock_tree: PASS at $corner"
exit 0
