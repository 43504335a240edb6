# Register mean clock arrival of the routed block against release 1.0's
#
# The chip balances the block's neighbours to release 1.0's register mean of
# core_clk (CLOCK_MEAN_TARGET_PS at the slow corner), so a drop-in level must
# stay within CLOCK_MEAN_TOLERANCE_PS of it (make clock-report). The tree is
# built before routing, and routing moves the mean by a few ps. Where the
# routed mean misses the bound, this stage moves it by Vt alone: it swaps the
# clock buffers of the tree, a depth at a time from core_clk, between their
# LVT and RVT masters, which share footprint and pins, so no wire changes. It
# stops at the first depth that brings the mean within half the bound of the
# target, and takes back a depth that would overshoot the bound. A level
# without a target (the derivative) or within the bound is left as it is.

proc stop {message} {
  puts "Clock mean: cannot run: $message"
  exit 2
}

set target [expr {[info exists ::env(CLOCK_MEAN_TARGET_PS)] ? $::env(CLOCK_MEAN_TARGET_PS) : ""}]
set tolerance [expr {[info exists ::env(CLOCK_MEAN_TOLERANCE_PS)] ? $::env(CLOCK_MEAN_TOLERANCE_PS) : 10}]
set results $::env(RESULTS_DIR)
set odb $results/6_1_fill.odb
if {$target eq ""} {
  puts "Clock mean: no target for this level, nothing to do"
  puts "Clock mean: done, $odb unchanged"
  exit 0
}

foreach path [list $odb $results/6_1_fill.sdc $::env(RCX_RULES)] {
  if {![file exists $path]} {
    stop "$path is missing"
  }
}
suppress_message STA 1212
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set_cmd_units -time ps
read_db $odb
read_sdc $results/6_1_fill.sdc
# Extract the routed database as it stands: the trunk repair and check
# rounds route clock and signal nets again after the flow's extraction. The
# kit's rules hold one model, so the slow corner takes it.
set spef $results/clock_mean.spef
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
file delete $::env(DESIGN_NAME).totCap
read_spef $spef
set_propagated_clock [all_clocks]
unset_timing_derate
set block [ord::get_db_block]

# Mean clock arrival over the register clock pins of core_clk, in ps
set register_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin is_register_clock]} {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_name $clocks] eq "core_clk"} {
      lappend register_pins $pin
    }
  }
}
if {[llength $register_pins] == 0} {
  stop "no register clock pin of core_clk"
}
proc register_mean {} {
  global register_pins
  sta::find_timing 1
  set sum 0.0
  foreach pin $register_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      stop "no arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [llength $register_pins]}]
}

set mean [register_mean]
puts [format "Clock mean: core_clk register mean %.1f ps at slow over %d registers, %+.1f ps from %s" \
  $mean [llength $register_pins] [expr {$mean - $target}] $target]
if {abs($mean - $target) <= $tolerance} {
  puts "Clock mean: within $tolerance ps, nothing to do"
  puts "Clock mean: done, $odb unchanged"
  exit 0
}

# Clock buffers by depth below core_clk: a buffer is at depth d when its
# input net is d buffers from the port
proc buffers_by_depth {root_name} {
  set depths {}
  set net [[ord::get_db_block] findNet $root_name]
  set current [list $net]
  while {[llength $current] > 0} {
    set level {}
    set next {}
    foreach net $current {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
        if {$cell eq "NULL" || $cell eq "" || ![$cell is_buffer]} continue
        lappend level $inst
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    if {[llength $level] > 0} {
      lappend depths $level
    }
    set current $next
  }
  return $depths
}

# Later arrival: LVT to RVT; earlier: RVT to LVT
if {$mean < $target} {
  set from _L
  set to _R
} else {
  set from _R
  set to _L
}
set db [ord::get_db]
set depth 0
set swapped 0
foreach level [buffers_by_depth core_clk] {
  set changed {}
  foreach inst $level {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t$from $name]} continue
    set other [$db findMaster [string range $name 0 end-2]$to]
    if {$other eq "NULL"} continue
    $inst swapMaster $other
    lappend changed [list $inst $name]
  }
  if {[llength $changed] == 0} {
    incr depth
    continue
  }
  set new_mean [register_mean]
  if {abs($new_mean - $target) > $tolerance && abs($new_mean - $target) > abs($mean - $target)} {
    foreach entry $changed {
      lassign $entry inst name
      $inst swapMaster [$db findMaster $name]
    }
    puts [format "Clock mean: depth %d, %d buffers: %.1f ps overshoots, taken back" $depth [llength $changed] $new_mean]
    break
  }
  set mean $new_mean
  incr swapped [llength $changed]
  puts [format "Clock mean: depth %d, %d buffers to %s: register mean %.1f ps, %+.1f ps from %s" \
    $depth [llength $changed] $to $mean [expr {$mean - $target}] $target]
  if {abs($mean - $target) <= $tolerance / 2.0} break
  incr depth
}
if {abs($mean - $target) > $tolerance} {
  puts [format "Clock mean: still %+.1f ps from %s after %d buffers" [expr {$mean - $target}] $target $swapped]
}
write_db $odb
puts "Clock mean: done, $swapped clock buffers swapped, wrote $odb"
