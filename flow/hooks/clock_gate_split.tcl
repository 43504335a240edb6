# Clock gates by location

# A clock gate in front of several hundred flops spread over the block
# gets a subtree one or two levels deeper than the others, and the tree
# builder then delays every other branch to match it. Each gate is copied
# once for each cluster of up to CLOCK_GATE_SPLIT_SIZE flops, each copy is
# placed at its cluster and sized to drive it without a buffer. The tree
# is then built to the gates and the ungated flops alone. The copies share
# the clock, enable and test enable of the gate.

set block [ord::get_db_block]
set split_size $::env(CLOCK_GATE_SPLIT_SIZE)

# Group points into k clusters by location (Lloyd's iterations)
proc cluster_sinks {points count} {
  set sorted [lsort -integer -index 1 $points]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    set point [lindex $sorted [expr {($index * [llength $sorted] + [llength $sorted] / 2) / $count}]]
    lappend centres [list [lindex $point 1] [lindex $point 2]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point item x y
      set best 0
      set best_distance -1
      set index 0
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set centres {}
    foreach group $members {
      if {[llength $group] == 0} {
        lappend centres [list 0 0]
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach point $group {
        incr sum_x [lindex $point 1]
        incr sum_y [lindex $point 2]
      }
      lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
  }
  return [list $centres $members]
}

# Cut a cluster in two at the median of its longer side until each part
# holds at most the given count
proc bisect_sinks {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [bisect_sinks [lrange $sorted $half end] $limit]]
}

set gates {}
foreach inst [$block getInsts] {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  if {$cell eq "NULL" || $cell eq "" || ![string match ICG* [$cell name]]} continue
  lappend gates $inst
}

set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set points {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
  }
  set count [expr {([llength $points] + $split_size - 1) / $split_size}]
  if {$count < 2} continue

  # Cut clusters that came out well over the size, then keep the first
  # cluster on the gate and give each other one a copy
  lassign [cluster_sinks $points $count] centres members
  set groups {}
  foreach group $members {
    if {[llength $group] > $split_size + 4} {
      lappend groups {*}[bisect_sinks $group $split_size]
    } elseif {[llength $group] > 0} {
      lappend groups $group
    }
  }
  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach point $group {
      incr sum_x [lindex $point 1]
      incr sum_y [lindex $point 2]
    }
    set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    if {$index == 0} {
      set inst $gate
    } else {
      set name "[$gate getName]_split$index"
      set inst [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_split$index"]
      $net setSigType CLOCK
      [$inst findITerm GCLK] connect $net
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    incr index
  }
  puts "Clock gate [$gate getName]: [llength $points] flops in [llength $groups] clusters"
}

# Size each gate for its flops
set sizes [dict create]
foreach inst [$block getInsts] {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  if {$cell eq "NULL" || $cell eq "" || ![string match ICG* [$cell name]]} continue
  set loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads <= 3} {
    set master ICGx2_ASAP7_75t_L
  } elseif {$loads <= 6} {
    set master ICGx3_ASAP7_75t_L
  } elseif {$loads <= 9} {
    set master ICGx4_ASAP7_75t_L
  } else {
    set master ICGx5_ASAP7_75t_L
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
  dict incr sizes $master
}
global_connect
puts "Clock gates: $copies copies added, sizes [dict get $sizes]"

# Buffer the enables, which now reach several copies
estimate_parasitics -placement
repair_design
