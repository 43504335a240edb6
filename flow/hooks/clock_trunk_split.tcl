# Clock trunk nets by reach

# The tree builder puts a fanout buffer at each tap of its top tree and
# lets it drive every leaf buffer that the tap serves. Near the die's
# edges such a buffer can drive a dozen leaf buffers up to 60 um away, and
# the wire then gives the farthest leaf inputs 80 to 180 ps of slew at the
# slow corner and the latest branches of the tree. Each trunk net that
# drives leaf buffers and reaches farther than CLOCK_TRUNK_REACH (um,
# Manhattan, from its driver) has its loads cut into clusters of at most
# half that radius. The cluster nearest the driver keeps it, and each
# other cluster gets a copy of the driver with its input on the driver's
# input net. Each driver stands halfway between the tap and the centre of
# its cluster, so that the long wire is shared between the tap's buffer
# and its own.
#
# The decision is by distance. In this session the timer kept the old
# parasitics of nets whose cells had moved, so slews read after an edit
# were not to be trusted. The tree check after the stage measures them.
# The SRAM clock buffers that cts_post.tcl has hung on the tree are moved
# to other tree nets after this step, so they count as no load here. In the
# fourth run they did, and a driver kept only for them was left with no load
# and no wire.
# Uses cluster_sinks from clock_gate_split.tcl, and placed_buffers from the
# scope of cts_post.tcl.

source $::env(HOOKS_DIR)/clock_nets.tcl

set block [ord::get_db_block]
set reach [expr {round($::env(CLOCK_TRUNK_REACH) * [$block getDbUnitsPerMicron])}]
set radius [expr {$reach / 2}]

proc is_buffer_cell {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && $cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
}

# A leaf buffer drives at least one pin that is not a buffer's
proc is_leaf_buffer {inst} {
  if {![is_buffer_cell $inst]} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[$load getIoType] eq "INPUT" && ![is_buffer_cell [$load getInst]]} {
        return 1
      }
    }
  }
  return 0
}

proc pin_xy {iterm} {
  return [[$iterm getInst] getLocation]
}

set held [dict create]
foreach entry $placed_buffers {
  dict set held [[lindex $entry 0] getName] 1
}

set copies 0
set moved 0
set split 0
foreach net [clock_trunk_nets $::env(CLOCK_PORTS)] {
  set driver ""
  set loads {}
  set eligible 1
  set leaf_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
      if {![is_buffer_cell $driver]} {
        set eligible 0
      }
    } elseif {[$iterm getIoType] eq "INPUT"} {
      if {[dict exists $held [[$iterm getInst] getName]]} continue
      if {![is_buffer_cell [$iterm getInst]]} {
        set eligible 0
      }
      if {[is_leaf_buffer [$iterm getInst]]} {
        incr leaf_loads
      }
      lappend loads $iterm
    }
  }
  if {!$eligible || $driver eq "" || $leaf_loads == 0 || [llength $loads] < 2} continue

  lassign [$driver getLocation] tap_x tap_y
  set points {}
  set farthest 0
  foreach iterm $loads {
    lassign [pin_xy $iterm] x y
    lappend points [list $iterm $x $y]
    set farthest [expr {max($farthest, abs($x - $tap_x) + abs($y - $tap_y))}]
  }
  if {$farthest <= $reach} continue

  # The fewest clusters whose loads all lie within the radius of their centre
  for {set count 2} {$count <= [llength $points]} {incr count} {
    lassign [cluster_sinks $points $count] centres members
    set wide 0
    foreach centre $centres group $members {
      foreach point $group {
        if {abs([lindex $point 1] - [lindex $centre 0]) + abs([lindex $point 2] - [lindex $centre 1]) > $radius} {
          set wide 1
        }
      }
    }
    if {!$wide} break
  }

  set keep -1
  set best -1
  set index 0
  foreach centre $centres group $members {
    if {[llength $group] > 0} {
      set distance [expr {abs([lindex $centre 0] - $tap_x) + abs([lindex $centre 1] - $tap_y)}]
      if {$best < 0 || $distance < $best} {
        set keep $index
        set best $distance
      }
    }
    incr index
  }
  set input_net [[$driver findITerm A] getNet]
  set index 0
  set drivers 0
  foreach centre $centres group $members {
    if {[llength $group] == 0} {
      incr index
      continue
    }
    set location [list [expr {($tap_x + [lindex $centre 0]) / 2}] [expr {($tap_y + [lindex $centre 1]) / 2}]]
    if {$index == $keep} {
      $driver setLocation {*}$location
      $driver setPlacementStatus PLACED
      incr moved
    } else {
      set name "[$driver getName]_reach_$index"
      set copy [odb::dbInst_create $block [$driver getMaster] $name]
      $copy setLocation {*}$location
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect $input_net
      set copy_net [odb::dbNet_create $block "[$net getName]_reach_$index"]
      $copy_net setSigType CLOCK
      [$copy findITerm Y] connect $copy_net
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr copies
    }
    incr drivers
    incr index
  }
  incr split
  puts [format "Clock trunk: %s reached %.1f um to %d loads, now %d drivers" \
    [$net getName] [expr {double($farthest) / [$block getDbUnitsPerMicron]}] [llength $loads] $drivers]
}
global_connect
puts "Clock trunk: $split nets cut, $copies driver copies added, $moved drivers moved"
