# Hand-off views

set design $::env(DESIGN_NAME)
set out $::env(VIEWS_DIR)
file mkdir $out

# Stop with a line that the make target reads as a failure
proc stop {message} {
  puts "Views: FAIL: $message"
  exit 1
}

foreach name {VIEW_KIND VIEW_ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
if {![file readable $::env(VIEW_ODB)]} {
  stop "$::env(VIEW_ODB) is missing"
}
set kind $::env(VIEW_KIND)

if {$kind eq "timing"} {
  # Load one corner only. With both loaded, the fast view took the slow
  # corner's clock-to-output, which hides hold at the chip level.
  set corner $::env(VIEW_CORNER)
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $file
  }
  read_db $::env(VIEW_ODB)

  # Extract the parasitics under the corner's name. The kit's extraction
  # rules hold a single model, DensityModel 0, with no slow or fast set,
  # so the slow and the fast SPEF are the same extraction.
  set spef $out/${design}_$corner.spef
  puts "Views: extracting $corner parasitics with $::env(RCX_RULES)"
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete $design.totCap
  read_spef $spef

  # Read the functional constraints without the port drive and delays. The
  # timing model would otherwise count the clock port's driving cell into
  # every arc. The model writer sets the port delays aside in any case, and
  # without them no input launches a path into the earliest clock-to-output.
  set dropped {set_driving_cell set_input_delay set_output_delay}
  foreach command $dropped {
    rename $command view_$command
    proc $command {args} {}
  }
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  foreach command $dropped {
    rename $command {}
    rename view_$command $command
  }

  # Read the parasitics again, since set_load came after them
  read_spef $spef
  set_propagated_clock [all_clocks]

  # Keep the source latency out of the model
  set_clock_latency -source 0 [all_clocks]
  set lib $out/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $lib
  puts "Views: wrote $lib"

  # Read the model back: each output's capacitance and clock-to-output tables
  set file [open $lib]
  set text [read $file]
  close $file
  if {![regexp {time_unit\s*:\s*"1ps"} $text] || ![regexp {capacitive_load_unit\s*\(1,\s*fF\)} $text]} {
    stop "$lib is not in ps and fF"
  }
  set lines [split $text \n]
  set templates [dict create]
  set capacitance [dict create]
  set tables [dict create]
  set combinational 0
  set stack {}
  set pin ""
  set direction ""
  set related ""
  set type ""
  for {set number 0} {$number < [llength $lines]} {incr number} {
    set line [lindex $lines $number]
    if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$} $line -> group name]} {
      lappend stack $group
      switch $group {
        lu_table_template {set template $name}
        pin {
          set pin $name
          set direction ""
        }
        timing {
          set related ""
          set type ""
        }
        cell_rise - cell_fall {
          set index [expr {[dict exists $templates $name] ? [dict get $templates $name] : {}}]
        }
      }
      continue
    }
    if {[regexp {^\s*\}\s*$} $line]} {
      if {[lindex $stack end] eq "pin"} {
        set pin ""
      }
      set stack [lrange $stack 0 end-1]
      continue
    }
    set group [lindex $stack end]
    if {[regexp {^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;} $line -> attribute value]} {
      switch "$group $attribute" {
        "pin direction" {set direction $value}
        "pin capacitance" {dict set capacitance $pin $value}
        "timing related_pin" {set related $value}
        "timing timing_type" {
          set type $value
          if {$direction eq "output" && $type eq "combinational"} {
            incr combinational
          }
        }
      }
      continue
    }
    if {[regexp {^\s*index_1\s*\("([^"]*)"\)} $line -> values]} {
      set index [split [string map {" " ""} $values] ,]
      if {$group eq "lu_table_template"} {
        dict set templates $template $index
      }
      continue
    }
    if {$group ni {cell_rise cell_fall} || $direction ne "output" || $type ni {rising_edge falling_edge}} {
      continue
    }
    if {$type ne "rising_edge"} {
      stop "$pin has a $type clock-to-output, which the hold model does not cover"
    }
    if {![regexp {^(\s*values\s*\(")([^"]*)("\)\s*;\s*)$} $line -> head values tail]} {
      stop "unparsed line $number of $lib: $line"
    }
    set values [split [string map {" " ""} $values] ,]
    if {[llength $values] != max(1, [llength $index])} {
      stop "$pin has [llength $values] values for [llength $index] loads in $lib"
    }
    if {![dict exists $capacitance $pin]} {
      stop "$pin has no capacitance in $lib"
    }
    set rf [expr {$group eq "cell_rise" ? "rise" : "fall"}]
    dict set tables [list $pin $related $rf] [list $number $index $values $head $tail]
  }
  if {[dict size $tables] == 0} {
    stop "no clock-to-output table in $lib"
  }

  # Choose each output's loads: none and the check's 10 fF outside, and
  # every load index of its tables above the port net's own capacitance.
  # The chip always adds that capacitance, which the model gives the pin,
  # so the points below it are never read. The index is the driver cell's
  # own, and the block's delay calculation interpolates between the same
  # points.
  set port_loads [dict create]
  dict for {key table} $tables {
    set pin [lindex $key 0]
    set own [dict get $capacitance $pin]
    set loads {0 10}
    foreach point [lindex $table 1] {
      if {$point > $own} {
        lappend loads [expr {$point - $own}]
      }
    }
    if {[dict exists $port_loads $pin]} {
      set loads [concat $loads [dict get $port_loads $pin]]
    }
    dict set port_loads $pin [lsort -real -unique [lmap load $loads {format %.5f $load}]]
  }
  set passes [tcl::mathfunc::max {*}[lmap loads [dict values $port_loads] {llength $loads}]]

  # Find the clock of each clock pin
  set clock_of [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_of [get_full_name $source] [get_name $clock]
    }
  }
  set outputs_of [dict create]
  dict for {key table} $tables {
    lassign $key pin related
    if {![dict exists $clock_of $related]} {
      stop "no clock on $related, which $pin is timed from"
    }
    dict set outputs_of [dict get $clock_of $related] $pin 1
  }

  # Time the earliest arrival at each output as the model writer timed the
  # latest: no derate, and each clock alone. Every query after the first
  # timing warns that the two clocks share no period, which matters to no
  # clock-to-output, so the warning is left out.
  unset_timing_derate
  suppress_message STA 1010
  set clocks [dict keys $outputs_of]
  set_clock_groups -asynchronous {*}[concat {*}[lmap clock [lsort -unique [dict values $clock_of]] {list -group $clock}]]
  set earliest [dict create]
  for {set pass 0} {$pass < $passes} {incr pass} {
    dict for {pin loads} $port_loads {
      if {$pass < [llength $loads]} {
        set_load [lindex $loads $pass] [get_ports $pin]
      }
    }
    # Read the parasitics again after set_load, or the new loads are
    # timed with the parasitics reduced at the old ones
    read_spef $spef
    foreach clock $clocks {
      set pins [dict keys [dict get $outputs_of $clock]]
      set_output_delay 0 -clock [get_clocks $clock] [get_ports $pins]
      foreach pin $pins {
        set loads [dict get $port_loads $pin]
        if {$pass >= [llength $loads]} continue
        foreach rf {rise fall} {
          set ends [find_timing_paths -${rf}_to [get_ports $pin] -path_delay min \
            -group_path_count 10 -endpoint_path_count 1]
          foreach end $ends {
            set target [$end target_clk]
            if {$target eq "NULL" || [get_name $target] ne $clock} continue
            dict set earliest [list $pin $clock $rf [lindex $loads $pass]] \
              [expr {[$end data_arrival_time] * 1e12}]
          }
        }
      }
      unset_output_delay -clock [get_clocks $clock] [get_ports $pins]
    }
    puts "Views: timed the earliest clock-to-output at load [expr {$pass + 1}] of $passes"
  }

  # Lower each table by the most that it lies after the earliest arrival.
  # Tables are read as the timer reads them, linearly between the points of
  # the index and beyond its ends.
  set lowered [dict create]
  set largest [list 0.0 ""]
  dict for {key table} $tables {
    lassign $key pin related rf
    lassign $table number index values head tail
    set clock [dict get $clock_of $related]
    set own [dict get $capacitance $pin]
    set lowering 0.0
    foreach load [dict get $port_loads $pin] {
      set point [list $pin $clock $rf $load]
      if {![dict exists $earliest $point]} {
        stop "no earliest arrival at $pin ($rf) from $clock with $load fF outside"
      }
      set total [expr {$own + $load}]
      set i 0
      while {$i < [llength $values] - 2 && $total > [lindex $index [expr {$i + 1}]]} {
        incr i
      }
      if {[llength $values] == 1} {
        set model [lindex $values 0]
      } else {
        lassign [lrange $index $i [expr {$i + 1}]] x1 x2
        lassign [lrange $values $i [expr {$i + 1}]] y1 y2
        set model [expr {$y1 + ($total - $x1) * ($y2 - $y1) / ($x2 - $x1)}]
      }
      set lowering [expr {max($lowering, $model - [dict get $earliest $point])}]
    }
    set values [lmap value $values {format %.5f [expr {$value - $lowering}]}]
    dict set lowered $number "$head[join $values ,]$tail"
    if {$lowering > [lindex $largest 0]} {
      set largest [list $lowering "$pin $rf"]
    }
  }
  puts [format "Views: hold model lowers the clock-to-output by up to %.1f ps (%s) over %d tables" \
    {*}$largest [dict size $tables]]
  if {$combinational > 0} {
    puts "Views: $combinational input-to-output arcs keep the latest delay in the hold model"
  }

  # Write the hold model: the same cell, pins and arcs, with the lowered tables
  set min_lib $out/${design}_${corner}_min.lib
  set renamed 0
  set output {}
  for {set number 0} {$number < [llength $lines]} {incr number} {
    set line [lindex $lines $number]
    if {[dict exists $lowered $number]} {
      set line [dict get $lowered $number]
    } elseif {!$renamed && [regsub {^(\s*library\s*\(\s*)([^)\s]+)(\s*\))} $line "\\1\\2_min\\3" line]} {
      set renamed 1
    }
    lappend output $line
  }
  if {!$renamed} {
    stop "no library name in $lib"
  }
  set file [open $min_lib w]
  puts -nonewline $file [join $output \n]
  close $file
  puts "Views: wrote $lib, $min_lib and $spef"
  exit 0
}

if {$kind eq "constraints"} {
  # Load both corners, so that each port budget counts from the register
  # nearest the mean clock arrival at either
  set mode $::env(VIEW_MODE)
  define_corners slow fast
  foreach corner {slow fast} {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $file
    }
  }
  read_db $::env(VIEW_ODB)
  foreach corner {slow fast} {
    set spef $out/${design}_$corner.spef
    if {![file readable $spef]} {
      stop "$spef is missing; the timing views are written first"
    }
    read_spef -corner $corner $spef
  }

  # Write the mode's constraints as the tree resolves them, with the
  # register that each port budget counts from
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  set sdc $out/${design}_$mode.sdc
  write_sdc -no_timestamp $sdc
  puts "Views: wrote $sdc"
  exit 0
}

if {$kind ne "layout"} {
  stop "unknown VIEW_KIND $kind"
}

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

# Drop the routing blockages of the M7 reservation. They keep this block's
# router off the reserved tracks and must not reach the abstract, where
# the chip's router would take them for metal.
set removed 0
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
  incr removed
}
puts "Views: $removed routing blockages left out of the abstract"

# Write the abstract twice: covered layers, and the exact shapes
set covered $out/$design.covered.lef
set exact $out/$design.exact.lef
write_abstract_lef -bloat_occupied_layers $covered
write_abstract_lef -bloat_factor 0 $exact

# Take the M7 obstruction from the exact abstract, so that the reserved
# tracks stay open to the chip. Every other layer stays covered.
proc layer_section {path layer} {
  set file [open $path]
  set lines {}
  set inside_obs 0
  set inside_layer 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*OBS\y} $line]} {
      set inside_obs 1
      continue
    }
    if {!$inside_obs} continue
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set inside_layer [expr {$name eq $layer}]
    } elseif {[regexp {^\s*END\y} $line]} {
      break
    }
    if {$inside_layer} {
      lappend lines $line
    }
  }
  close $file
  return $lines
}
set m7_lines [layer_section $exact M7]
if {[llength $m7_lines] < 2} {
  stop "the exact abstract has no M7 obstruction"
}

set input [open $covered]
set output [open $out/$design.lef w]
set inside_obs 0
set skipping 0
set replaced 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*OBS\y} $line]} {
    set inside_obs 1
  } elseif {$inside_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set skipping [expr {$name eq "M7"}]
    if {$skipping} {
      puts $output [join $m7_lines \n]
      set replaced 1
      continue
    }
  } elseif {$inside_obs && [regexp {^\s*END\y} $line]} {
    set inside_obs 0
    set skipping 0
  }
  if {!$skipping} {
    puts $output $line
  }
}
close $input
close $output
file delete $covered $exact
if {!$replaced} {
  stop "the covered abstract has no M7 obstruction to replace"
}
puts "Views: wrote $out/$design.lef with [expr {[llength $m7_lines] - 1}] M7 shapes"
exit 0
