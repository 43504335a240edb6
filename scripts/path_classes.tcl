# Worst paths by class

# Reads a sign-off run's layout, parasitics, Liberty and constraints for one
# mode and corner, exactly as its timing check did, or a placed database
# (PATHS_ODB) at the slow corner with placement parasitics, and prints the
# worst path of each class with its slack, logic depth, largest fanout and
# clock skew.

proc stop {message} {
  puts "path_classes: cannot run: $message"
  exit 2
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set run [env_or PATHS_RUN ""]
set placed [env_or PATHS_ODB ""]
set mode [env_or PATHS_MODE func]
set corner [env_or PATHS_CORNER SS]
set delay [env_or PATHS_DELAY max]
set count [env_or PATHS_COUNT 3]
suppress_message STA 1212

if {$placed ne ""} {
  # Placed database with placement parasitics and ideal clocks, as the flow
  # times it before the clock tree
  if {![file exists $placed]} {
    stop "no placed database $placed"
  }
  set libs [env_or PATHS_LIBS [env_or SLOW_LIB_FILES ""]]
  set sdc [env_or PATHS_SDC ""]
  set rc [env_or PATHS_RC [expr {[info exists ::env(PLATFORM_DIR)] ? "$::env(PLATFORM_DIR)/setRC.tcl" : ""}]]
  if {$libs eq "" || $sdc eq "" || $rc eq ""} {
    stop "a placed database needs PATHS_LIBS, PATHS_SDC and PATHS_RC"
  }
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $placed
  read_sdc $sdc
  source $rc
  estimate_parasitics -placement
} else {
  set session "$run/timing/$mode/$corner/sta.tcl"
  if {$run eq "" || ![file exists $session]} {
    stop "no sign-off timing session $session"
  }

  # Take the session's inputs from sign-off's own script
  namespace eval ::so {}
  set handle [open $session]
  set settings 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^set ::so::(odb|libs|spef|sdc|vars|helper) } $line]} {
      eval $line
      incr settings
    }
  }
  close $handle
  if {$settings != 6} {
    stop "$session gives $settings of the 6 settings"
  }
  # Constraints of a checkout that is gone can be given again
  if {[env_or PATHS_SDC ""] ne ""} {
    set ::so::sdc $::env(PATHS_SDC)
  }

  # Read the design as sign-off did
  foreach lib $::so::libs {
    read_liberty $lib
  }
  read_db $::so::odb
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
  read_spef $::so::spef
  sta::set_path_divider /
  set ::clock_tree_built 1
  foreach {name value} $::so::vars {
    set ::$name $value
    set ::env($name) $value
  }
  foreach file $::so::sdc {
    source $file
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}

# Pins of each class
set block [ord::get_db_block]
set macro_inputs {}
set macro_clocks {}
set gate_enables {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm isInputSignal] == 0} continue
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin is_clock]} {
        lappend macro_clocks $pin
      } else {
        lappend macro_inputs $pin
      }
    }
  } elseif {[string match ICG* [$master getName]]} {
    lappend gate_enables [sta::find_pin [$inst getName]/ENA]
  }
}
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set data_inputs [lmap port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in $clock_sources} continue
  set port
}]
puts [format "path_classes: %s %s %s: %d macro inputs, %d macro clock pins, %d clock-gate enables" \
  $mode $corner $delay [llength $macro_inputs] [llength $macro_clocks] [llength $gate_enables]]

proc is_macro_pin {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

proc is_gate_pin {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  return [string match ICG* [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]]
}

# Logic depth: cells passed between the launch and the endpoint
proc logic_depth {path} {
  set depth 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"} {
      incr depth
    }
  }
  if {![[get_property $path startpoint] is_top_level_port]} {
    incr depth -1
  }
  return $depth
}

# Largest fanout of a net along the path
proc path_fanout {path} {
  set largest 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} continue
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads > $largest} {
      set largest $loads
    }
  }
  return $largest
}

# Clock network delay at launch and capture, from the expanded report
proc clock_delays {start end} {
  sta::redirect_string_begin
  set ends {}
  foreach name [list $start $end] {
    set port [get_ports -quiet $name]
    lappend ends [expr {[llength $port] ? $port : [get_pins $name]}]
  }
  report_checks -path_delay $::delay -through [lindex $ends 0] -to [lindex $ends 1] \
    -format full_clock_expanded -digits 1
  set text [sta::redirect_string_end]

  # Launch: the line before the startpoint. Capture: the last pin of the
  # required side, less its clock edge.
  set launch ""
  set capture ""
  set previous ""
  set side arrival
  set edge ""
  foreach line [split $text "\n"] {
    set is_pin [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+) [v^] (\S+)} $line -> time pin]
    if {$side eq "arrival"} {
      if {$is_pin && $pin eq $start && $previous ne ""} {
        set launch $previous
      }
      set previous [expr {$is_pin ? $time : ""}]
      if {[string match "*data arrival time*" $line]} {
        set side required
      }
    } elseif {$edge eq "" && [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
      set edge $time
    } elseif {$edge ne "" && $is_pin} {
      set capture [expr {$time - $edge}]
    } elseif {$edge ne "" && [regexp {clock uncertainty|library|reconvergence|required time|external delay} $line]} {
      break
    }
  }
  return [list $launch $capture]
}

# Report checks free the paths found before them, so each path's figures
# are taken first and the clock delays after
proc show {class paths want} {
  set chosen {}
  foreach path $paths {
    if {[llength $chosen] >= $want} break
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {$class eq "register" && ([is_macro_pin $start] || [is_macro_pin $end] || [is_gate_pin $end]
        || [$start is_top_level_port] || [$end is_top_level_port])} continue
    set port [expr {[$start is_top_level_port] || [$end is_top_level_port]}]
    lappend chosen [list [get_full_name $start] [get_full_name $end] \
      [get_property $path slack] [logic_depth $path] $port [path_fanout $path]]
  }
  if {[llength $chosen] == 0} {
    puts [format "PATH %-9s none" $class]
  }
  foreach entry $chosen {
    lassign $entry start end slack depth port fanout
    if {$::placed ne ""} {
      set launch ""
      set capture ""
    } else {
      lassign [clock_delays $start $end] launch capture
    }
    if {$::placed ne "" && !$port} {
      set skew "ideal"
    } elseif {!$port && $launch ne "" && $capture ne ""} {
      set skew [format "%+.1f" [expr {$capture - $launch}]]
    } else {
      set skew "port"
    }
    puts [format "PATH %-9s %7.1f ps  depth %2d  fanout %4d  skew %6s ps  %s -> %s" $class \
      $slack $depth $fanout $skew $start $end]
  }
}

proc worst {args} {
  return [find_timing_paths -path_delay $::delay -sort_by_slack -group_path_count 200 \
    -endpoint_path_count 1 {*}$args]
}

# Skew is the capture clock's latency less the launch clock's; "port"
# where one end is a port
show register [worst -from [all_registers -clock_pins] -to [all_registers -data_pins]] $count
if {[llength $data_inputs] > 0} {
  show input [worst -from $data_inputs] $count
}
show output [worst -to [get_ports -filter "direction == output"]] $count
if {[llength $gate_enables] > 0} {
  show gate [worst -to $gate_enables] $count
}
if {[llength $macro_inputs] > 0} {
  show into_sram [worst -to $macro_inputs] $count
}
if {[llength $macro_clocks] > 0} {
  show from_sram [worst -from $macro_clocks] $count
}
# Paths that grow with NUM_TC: the chase read into the VOQ heads and
# seconds, the dispatcher's pick loop, and the free-list entry into the
# store's write address
set growth {
  chase      {u_queue.chase_entry*}                {u_queue.g_voq*}
  dispatch   {u_dispatch.*}                        {u_dispatch.*}
  free_entry {u_queue.free_read* u_queue.fresh_count* u_queue.g_free*} {u_queue.u_store_ram*}
}
foreach {class from to} $growth {
  set starts [get_cells -quiet $from]
  set ends [get_cells -quiet $to]
  if {[llength $starts] == 0 || [llength $ends] == 0} {
    puts [format "PATH %-9s none: no cells %s or %s" $class $from $to]
    continue
  }
  set from_pins [get_pins -quiet -of_objects $starts -filter "is_clock == 1"]
  set to_pins [get_pins -quiet -of_objects $ends -filter "direction == input"]
  show $class [worst -from $from_pins -to $to_pins] 1
}

report_worst_slack -$delay -digits 1
report_tns -$delay -digits 1
puts "path_classes: done"
exit 0
