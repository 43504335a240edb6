# Scan chain stitching by location

source $::env(HOOKS_DIR)/scan_cells.tcl

set block [ord::get_db_block]
set chain_limit 800
set core_chain_count 15

# Group the scan flops by clock
set domain {}
foreach clock {core_clk fab_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![scan_cells::is_scan [[$inst getMaster] getName]]} continue
    if {[dict exists $domain $inst]} {
      utl::error FLW 930 "Scan flop [$inst getName] is clocked by both clocks"
    }
    dict set domain $inst $clock
  }
}
set core_flops {}
set fab_flops {}
foreach inst [$block getInsts] {
  if {![scan_cells::is_scan [[$inst getMaster] getName]]} continue
  if {![dict exists $domain $inst]} {
    utl::error FLW 931 "Scan flop [$inst getName] has no clock"
  }
  if {[dict get $domain $inst] eq "core_clk"} {
    lappend core_flops $inst
  } else {
    lappend fab_flops $inst
  }
}

# Cut the flops into vertical stripes of equal count. A chain climbs the
# west half of its stripe and comes down the east half, so both of its ends
# are near the south edge and the scan pins.
proc order_chains {flops count} {
  set items {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend items [list $inst $x $y]
  }
  set items [lsort -integer -index 1 $items]
  set total [llength $items]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set stripe [lrange $items [expr {$chain * $total / $count}] \
      [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set up [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    set order {}
    foreach item [concat $up $down] {
      lappend order [lindex $item 0]
    }
    lappend chains $order
  }
  return $chains
}

set chains [concat [order_chains $core_flops $core_chain_count] [order_chains $fab_flops 1]]

# A flop captures across domains when its D comes, through buffers and
# inverters only, from an input port or from a flop of the other clock, as
# the bridge's read-data register does from the core side's data
proc capture_across {inst domain} {
  set net [[$inst findITerm D] getNet]
  for {set step 0} {$net ne "NULL" && $step < 100} {incr step} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set source NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "NULL"} {
      return 0
    }
    if {[dict exists $domain $source]} {
      return [expr {[dict get $domain $source] ne [dict get $domain $inst]}]
    }
    if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# No chain ends on a synchronizer's first stage or on another flop that
# captures across domains, since the scan output would then carry a path
# from the other clock. Such a flop moves back from the end.
proc unfit_end {inst domain} {
  return [expr {[scan_cells::is_sync_first_stage $inst] || [capture_across $inst $domain]}]
}
set fixed {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  if {[unfit_end [lindex $chain end] $domain]} {
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
      if {![unfit_end [lindex $chain $index] $domain]} break
    }
    if {$index < 0} {
      utl::error FLW 933 "Every flop of a chain captures across domains"
    }
    set end [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $end
  }
  if {[llength $chain] > $chain_limit} {
    utl::error FLW 932 "A chain of [llength $chain] flops is longer than $chain_limit"
  }
  lappend fixed $chain
}

# Stitch chain N from scan_in[N] to scan_out[N]. SDFH has only QN, so each
# flop inverts the chain.
set index 0
foreach chain $fixed {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_[$inst getName]"]
      $output connect $previous
    }
  }

  # Move scan_out off its tie cell onto the last flop
  set port [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  puts "Scan chain $index: [llength $chain] flops, ends on [[lindex $chain end] getName]"
  incr index
}
