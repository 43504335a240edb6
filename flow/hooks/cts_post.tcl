# After the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Walk a clock's tree above any clock gate. Returns the nets and the leaf
# buffers, those that drive anything but buffers.
proc clock_tree {root_net} {
  set nets {}
  set leaves {}
  set queue [list $root_net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
      if {$cell eq "NULL" || $cell eq "" || ![$cell is_buffer]} continue
      set out_net [[$inst findITerm Y] getNet]
      if {$out_net eq "NULL"} continue
      set drives_sinks 0
      foreach load [$out_net getITerms] {
        if {[$load getIoType] ne "INPUT"} continue
        set load_cell [sta::find_liberty_cell [[[$load getInst] getMaster] getName]]
        if {$load_cell ne "NULL" && $load_cell ne "" && ![$load_cell is_buffer]} {
          set drives_sinks 1
        }
      }
      if {$drives_sinks} {
        lappend leaves $inst
      }
      lappend queue $out_net
    }
  }
  return [list $nets $leaves]
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock arrival at a pin at one corner, midway between early and late, in ps
proc clock_arrival {pin_name corner} {
  sta::find_timing 0
  set pin [sta::find_pin $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set value [dict get [lindex [dict values $times] 0] $corner]
  return [sta::time_sta_ui $value]
}

# Hang each SRAM clock pin on a leaf buffer of its own, beside the pin
set macro_buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set placed_buffers {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $pin_name]
  lassign [pin_location $iterm] pin_x pin_y

  set nearest ""
  set best 0
  foreach leaf [lindex [clock_tree [$block findNet $root_name]] 1] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 931 "No leaf buffer of $root_name for $inst_name/$pin_name"
  }

  set name [string map {. _} "clkbuf_macro_${inst_name}_$pin_name"]
  set buffer [odb::dbInst_create $block $macro_buffer_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # Put the buffer at the pin, on the core side of the macro
  set box [$macro getBBox]
  set width [$macro_buffer_master getWidth]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $width - 2 * $dbu}]
  } else {
    set x [expr {[$box xMax] + 2 * $dbu}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  lappend placed_buffers [list $buffer $nearest "$inst_name/$pin_name" $root_name]
}
global_connect
puts "Clock tree: [llength $placed_buffers] SRAM clock pins on leaf buffers of their own"

# Time against the built tree. The port budgets count from the mean clock
# arrival, so the constraints are read again now that it exists.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Give trunk nets whose far loads see a slow edge more drivers
source $::env(HOOKS_DIR)/clock_trunk_split.tcl

# Size the clock gates against the built tree, before the SRAM pins are
# placed against the register mean
source $::env(HOOKS_DIR)/clock_gate_balance.tcl

# The flow bounds scan_en to one core period from its pin. Its input delay
# now counts from the mean clock arrival, so the bound is widened by that
# arrival to keep the budget from the pin that it had before the tree.
set core_period [get_property [get_clocks core_clk] period]
set scan_bound [expr {$core_period + [mean_clock_arrival core_clk slow]}]
set_max_delay $scan_bound -ignore_clock_latency -from [get_ports scan_en]
puts [format "Clock tree: scan_en bounded to %.1f ps" $scan_bound]

# Move each SRAM buffer to the tree net, near its pin, that brings the pin
# closest to the target lead over the register mean. The arrival at a load
# pin of a candidate net stands for the buffer's input.
set target_lead $::env(MACRO_CLOCK_LEAD)
set reach [expr {$::env(MACRO_CLOCK_REACH) * $dbu}]
set register_mean [mean_clock_arrival core_clk slow]
foreach entry $placed_buffers {
  lassign $entry buffer leaf pin_name root_name
  set input [$buffer findITerm A]
  set own_delay [expr {[clock_arrival $pin_name slow] - [clock_arrival [$buffer getName]/A slow]}]
  lassign [pin_location $input] buffer_x buffer_y
  set best_net [$input getNet]
  set best_error [expr {abs($register_mean - [clock_arrival $pin_name slow] - $target_lead)}]
  foreach net [lindex [clock_tree [$block findNet $root_name]] 0] {
    foreach load [$net getITerms] {
      if {[$load getIoType] ne "INPUT" || [[[$load getInst] getMaster] isBlock]} continue
      lassign [pin_location $load] x y
      if {abs($x - $buffer_x) + abs($y - $buffer_y) > $reach} continue
      if {[catch {clock_arrival [[$load getInst] getName]/[[$load getMTerm] getName] slow} arrival]} continue
      set error [expr {abs($register_mean - $arrival - $own_delay - $target_lead)}]
      if {$error < $best_error} {
        set best_net $net
        set best_error $error
      }
      break
    }
  }
  if {$best_net ne [$input getNet]} {
    $input disconnect
    $input connect $best_net
  }
}

# A tree buffer left with no load once the SRAM buffers have moved is
# removed, and so on up the tree
set removed 0
set queue {}
foreach port $::env(CLOCK_PORTS) {
  lappend queue {*}[lindex [clock_tree [[$block findBTerm $port] getNet]] 0]
}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[llength [$net getBTerms]] > 0} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr loads
    } elseif {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$loads > 0 || $driver eq ""} continue
  set cell [sta::find_liberty_cell [[$driver getMaster] getName]]
  if {$cell eq "NULL" || $cell eq "" || ![$cell is_buffer]} continue
  set input_net [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$input_net ne "NULL"} {
    lappend queue $input_net
  }
}
puts "Clock tree: $removed tree buffers with no load removed"
estimate_parasitics -placement

# Size each SRAM buffer for the lead that is left: a smaller buffer
# delays its pin, a larger one brings it forward
set register_mean [mean_clock_arrival core_clk slow]
set resized 0
set delayed 0
foreach entry $placed_buffers {
  lassign $entry buffer leaf pin_name root_name
  set best_master [$buffer getMaster]
  set best_error [expr {abs($register_mean - [clock_arrival $pin_name slow] - $target_lead)}]
  if {$best_error < 5} continue
  foreach size {2 3 4 6f 8} {
    set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L]
    $buffer swapMaster $master
    set error [expr {abs($register_mean - [clock_arrival $pin_name slow] - $target_lead)}]
    if {$error < $best_error} {
      set best_master $master
      set best_error $error
    }
  }
  $buffer swapMaster $best_master
  if {[$best_master getName] ne $::env(MACRO_CLOCK_BUFFER)} {
    incr resized
  }

  # A pin still well ahead gets a small buffer in series before its own,
  # and its own buffer is sized again
  set lead [expr {$register_mean - [clock_arrival $pin_name slow]}]
  if {$best_error >= 5 && $lead > $target_lead} {
    set input [$buffer findITerm A]
    set tree_net [$input getNet]
    set series [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "[$buffer getName]_delay"]
    set series_net [odb::dbNet_create $block "[$buffer getName]_delay_net"]
    $series_net setSigType CLOCK
    lassign [$buffer getLocation] x y
    $series setLocation $x $y
    $series setPlacementStatus PLACED
    [$series findITerm A] connect $tree_net
    $input disconnect
    $input connect $series_net
    [$series findITerm Y] connect $series_net
    set sized_master [$buffer getMaster]
    set best_master $sized_master
    set best_error [expr {abs($register_mean - [clock_arrival $pin_name slow] - $target_lead)}]
    foreach size {2 3 4 6f 8} {
      set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L]
      $buffer swapMaster $master
      set error [expr {abs($register_mean - [clock_arrival $pin_name slow] - $target_lead)}]
      if {$error < $best_error} {
        set best_master $master
        set best_error $error
      }
    }
    $buffer swapMaster $best_master
    # Keep the series buffer only where it brings the pin closer
    if {$best_error >= abs($lead - $target_lead)} {
      $buffer swapMaster $sized_master
      $input disconnect
      $input connect $tree_net
      odb::dbInst_destroy $series
      odb::dbNet_destroy $series_net
    } else {
      incr delayed
    }
  }
}
global_connect
puts "Clock tree: $resized SRAM clock buffers resized, $delayed with a series buffer"

# Report the tree at both corners
foreach corner {slow fast} {
  set register_mean [mean_clock_arrival core_clk $corner]
  set leads {}
  foreach entry $placed_buffers {
    lappend leads [expr {$register_mean - [clock_arrival [lindex $entry 2] $corner]}]
  }
  puts [format "Clock tree at %s: register mean %.1f ps, SRAM clock pins %.1f to %.1f ps ahead" \
    $corner $register_mean [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

# List the SRAM data inputs, for the hold count
set macro_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin is_clock]} continue
    lappend macro_inputs $iterm
  }
}
set macro_pins [lmap iterm $macro_inputs {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
proc macro_hold {pins} {
  set path [lindex [find_timing_paths -path_delay min -to $pins -scenes fast -sort_by_slack -group_path_count 1] 0]
  return [get_property $path slack]
}
puts [format "Hold at fast on %d SRAM inputs before repair: worst %.1f ps" \
  [llength $macro_pins] [macro_hold $macro_pins]]

# Order the chains by clock net, then repair setup and hold at both corners
source $::env(HOOKS_DIR)/scan_reorder.tcl
estimate_parasitics -placement
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing_helper

# Count the new buffers in front of each SRAM input
set hold_buffers [dict create]
foreach iterm $macro_inputs {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || [dict exists $before [$driver getName]]} break
    dict set hold_buffers [$driver getName] 1
    set input [$driver findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
puts [format "Hold at fast on SRAM inputs after repair: worst %.1f ps, %d new cells in front of them, %d new cells in all" \
  [macro_hold $macro_pins] [dict size $hold_buffers] $added]

# Legalize the tree, the SRAM buffers and the repair
source $::env(HOOKS_DIR)/padding.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
