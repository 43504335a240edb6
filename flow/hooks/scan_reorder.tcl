# Scan chains by clock leaf

# Chains are stitched by location before the tree exists. Neighbours by
# location often hang on different clock gates and leaf nets, and the skew
# between those branches is then made up by hold buffers on the scan
# inputs. Once the tree exists, the flops of each clock domain are stitched
# again: the flops of one leaf net stay together, the leaf nets are taken in
# stripes from west to east as before, and each chain keeps its ports.

source $::env(HOOKS_DIR)/scan_cells.tcl

namespace eval scan_reorder {}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_reorder::is_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && $cell ne "" && [$cell is_buffer]}]
}

# Scan inputs and output ports reached from a net through buffers alone
proc scan_reorder::loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port $bterm $current]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[scan_cells::is_scan [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list si $iterm $current]
      }
    }
  }
  return $found
}

# The end of the path to a scan output port that serves the port alone:
# the port itself, or the input of the first buffer of a chain of buffers
# that drives nothing else. Moving it to another flop leaves every other
# load of the old last flop where it was.
proc scan_reorder::tail_hop {port} {
  set term $port
  set net [$port getNet]
  while 1 {
    set others 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {$iterm ne $term} {
        incr others
      }
    }
    foreach bterm [$net getBTerms] {
      if {$bterm ne $term} {
        incr others
      }
    }
    if {$others > 0 || $driver eq "" || ![is_buffer [$driver getInst]]} {
      return $term
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set term $iterm
      }
    }
    set net [$term getNet]
  }
}

proc scan_reorder::length {chain} {
  set total 0
  set previous ""
  foreach inst $chain {
    lassign [$inst getLocation] x y
    if {$previous ne ""} {
      lassign $previous px py
      set total [expr {$total + abs($x - $px) + abs($y - $py)}]
    }
    set previous [list $x $y]
  }
  return $total
}

# Cut the leaf nets into stripes of equal flop count. A chain climbs the
# west half of its stripe and comes down the east half, one leaf net at a
# time, so both of its ends stay near the south edge.
proc scan_reorder::order {flops count} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set pieces {}
  dict for {name members} $groups {
    set sum_x 0
    foreach inst $members {
      incr sum_x [lindex [$inst getLocation] 0]
    }
    lappend pieces [list [expr {double($sum_x) / [llength $members]}] $members]
  }
  set pieces [lsort -real -index 0 $pieces]

  # Split the sequence at equal counts, cutting a leaf net where needed
  set total [llength $flops]
  set stripes {}
  set stripe {}
  set taken 0
  set chain 0
  set bound [expr {($chain + 1) * $total / $count}]
  foreach piece $pieces {
    set members [lindex $piece 1]
    while {[llength $members] > 0} {
      set room [expr {$bound - $taken}]
      set part [lrange $members 0 [expr {$room - 1}]]
      set members [lrange $members $room end]
      lappend stripe $part
      incr taken [llength $part]
      if {$taken == $bound && $chain < $count - 1} {
        lappend stripes $stripe
        set stripe {}
        incr chain
        set bound [expr {($chain + 1) * $total / $count}]
      }
    }
  }
  lappend stripes $stripe

  set chains {}
  foreach stripe $stripes {
    set placed {}
    foreach part $stripe {
      set sum_x 0
      set sum_y 0
      foreach inst $part {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      lappend placed [list [expr {double($sum_x) / [llength $part]}] [expr {double($sum_y) / [llength $part]}] $part]
    }
    set placed [lsort -real -index 0 $placed]
    set half [expr {[llength $placed] / 2}]
    set order {}
    foreach part [lsort -real -index 1 [lrange $placed 0 [expr {$half - 1}]]] {
      foreach item [lsort -integer -index 1 [lmap inst [lindex $part 2] {list $inst [lindex [$inst getLocation] 1]}]] {
        lappend order [lindex $item 0]
      }
    }
    foreach part [lsort -real -decreasing -index 1 [lrange $placed $half end]] {
      foreach item [lsort -integer -decreasing -index 1 [lmap inst [lindex $part 2] {list $inst [lindex [$inst getLocation] 1]}]] {
        lappend order [lindex $item 0]
      }
    }
    lappend chains $order
  }
  return $chains
}

# Trace each chain from scan_in to scan_out
set traced {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set head_net ""
  set flops {}
  while 1 {
    set next [scan_reorder::loads $net]
    if {[llength $next] != 1} {
      utl::error FLW 940 "Scan chain $index: [llength $next] successors after [llength $flops] flops"
    }
    lassign [lindex $next 0] kind term term_net
    if {$kind eq "port"} {
      if {[$term getName] ne "scan_out\[$index\]"} {
        utl::error FLW 941 "Scan chain $index ends on [$term getName]"
      }
      break
    }
    if {$head_net eq ""} {
      set head_net $term_net
    }
    set inst [$term getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  set tail [scan_reorder::tail_hop $term]
  lappend traced [list $index $head_net $tail [$tail getNet] $flops]
}

# Order each clock domain's flops again, chains in the same west-to-east
# order as their ports
set domains [dict create]
foreach entry $traced {
  lassign $entry index head_net tail_term tail_net flops
  set domain [get_name [lindex [get_property [sta::find_pin [[lindex $flops 0] getName]/CLK] clocks] 0]]
  dict lappend domains $domain $entry
}
set new_chains {}
dict for {domain entries} $domains {
  set flops {}
  set indices {}
  foreach entry $entries {
    lappend flops {*}[lindex $entry 4]
    lappend indices [lindex $entry 0]
  }
  set orders [scan_reorder::order $flops [llength $entries]]

  # Give the stripes to the chains in the order of their old mean x
  set by_x {}
  foreach entry $entries {
    set sum_x 0
    foreach inst [lindex $entry 4] {
      incr sum_x [lindex [$inst getLocation] 0]
    }
    lappend by_x [list [expr {double($sum_x) / [llength [lindex $entry 4]]}] $entry]
  }
  set position 0
  foreach item [lsort -real -index 0 $by_x] {
    lappend new_chains [list [lindex $item 1] [lindex $orders $position]]
    incr position
  }
}

# Keep a synchronizer's first stage off the end of each chain
set fixed {}
foreach item $new_chains {
  lassign $item entry order
  if {[scan_cells::is_sync_first_stage [lindex $order end]]} {
    for {set last [expr {[llength $order] - 2}]} {$last >= 0} {incr last -1} {
      if {![scan_cells::is_sync_first_stage [lindex $order $last]]} break
    }
    set end [lindex $order $last]
    set order [lreplace $order $last $last]
    lappend order $end
  }
  lappend fixed [list $entry $order]
}

# Stitch again. The old scan input nets lose their SI loads, and buffers
# left with no load are removed.
set old_nets {}
set moved 0
foreach item $fixed {
  lassign $item entry order
  lassign $entry index head_net tail_term tail_net flops
  foreach inst $order {
    lappend old_nets [[[$inst findITerm SI] getNet] getName]
  }
  set previous $head_net
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $previous} {
      $si disconnect
      $si connect $previous
      incr moved
    }
    set previous [[$inst findITerm QN] getNet]
  }

  # Hang the port path on the new last flop
  if {$tail_net ne $previous} {
    $tail_term disconnect
    $tail_term connect $previous
    lappend old_nets [$tail_net getName]
  }
  set groups [llength [lsort -unique [lmap inst $order {[[$inst findITerm CLK] getNet] getName}]]]
  puts [format "Scan chain %d: %d flops on %d leaf nets, %.0f um of chain before, %.0f um after" \
    $index [llength $order] $groups \
    [expr {double([scan_reorder::length $flops]) / $dbu}] [expr {double([scan_reorder::length $order]) / $dbu}]]
}

# Remove buffers whose outputs no longer drive anything
set removed 0
set queue $old_nets
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$loads > 0 || $driver eq "" || ![scan_reorder::is_buffer $driver]} continue
  set input_net "NULL"
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$input_net ne "NULL"} {
    lappend queue [$input_net getName]
  }
}
puts "Scan chains stitched by leaf net: $moved scan inputs moved, $removed unloaded buffers removed"
