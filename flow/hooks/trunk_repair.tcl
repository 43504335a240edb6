# Clock trunk repair on the routed block

# The trunk pass (trunk_route.tcl) routes the trunk alone before the other
# nets, but it leaves some nets to the main routing, and the main routing and
# the ECO rip up some of the others to mend markers. Each such net can reach
# its pins through M2 to M4 again. This repair runs on the routed block, in a
# session of its own (flow/trunk_repair.tcl):
#   1. It finds the trunk nets with a shape off M5 and M6 that is no via
#      stack to a pin, by the audit's rule (via_stacks.tcl).
#   2. Every other signal net is held: its shapes are copied into special
#      wires, which the router treats as fixed metal, and its routed wire is
#      detached and kept under the property trunk_wire (trunk_repair_hold).
#   3. The repaired nets' wires are detached and kept under the property
#      trunk_old. M2 to M4 are blocked except for the via stack windows at
#      their pins, and M7 is blocked, as in the trunk pass. The detailed router routes them alone, from the access
#      points of the main routing (-no_pin_access).
#   4. A repaired net that a marker names together with a trunk net, a
#      supply, an instance or the net alone gets its old wire back. One
#      whose markers name only held signal nets keeps the new wire, and
#      those signal nets lose theirs, for the rerouting session that follows
#      (trunk_reroute). The blockages go, and the held nets get their wires
#      back. The repair counts the shapes off M5 and M6 again.

source $::env(HOOKS_DIR)/clock_nets.tcl
source $::env(HOOKS_DIR)/trunk_route.tcl
source $::env(HOOKS_DIR)/via_stacks.tcl

# Hold nets as trunk_hold does (trunk_route.tcl), with each shape as a special
# wire of shape type STRIPE. The router reads a special wire of type NONE as
# a path that reaches half its width past each end of the box, so that a
# corner of a held wire stood where the router did not see it: the first
# flow run of the repair left five corner-spacing errors between repaired
# and held nets, which the router's check (drt::check_drc) found on the
# block only once the held wires were of another type.
proc trunk_repair_hold {nets} {
  set held 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      utl::error FLW 984 "Trunk repair: [$net getName] has no wire to hold"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y STRIPE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
        }
      }
    }
    $wire detach
    $net clearGuides
    odb::dbIntProperty_create $net trunk_wire [$wire getId]
    $net setSpecial
    incr held
  }
  puts "Trunk repair: $held nets held as special wires"
}

# Signal nets that are special. The repair must leave their number as it
# found it.
proc trunk_special_signals {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

proc trunk_special_check {before who} {
  set after [trunk_special_signals]
  if {$after != $before} {
    utl::error FLW 985 "$who: $after special signal nets at the end, against $before at the start"
  }
}

# Pin boxes of a net, as {x0 y0 x1 y1}
proc trunk_pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc trunk_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
  return [expr {hypot($dx, $dy)}]
}

# Number of shapes of a routed net off M5 and M6 that are no via stack,
# by the audit's rule (via_stacks.tcl)
proc trunk_off_layers {net} {
  if {[$net getWire] eq "NULL"} {
    return 0
  }
  return [llength [dict get [via_stacks::classify $net {M5 M6}] offending]]
}

# Trunk nets with shapes off M5 and M6, as a dict of net name to count
proc trunk_offenders {trunk} {
  set offenders [dict create]
  foreach net $trunk {
    set count [trunk_off_layers $net]
    if {$count > 0} {
      dict set offenders [$net getName] $count
    }
  }
  return $offenders
}

# The markers of a router report, as a dict of net name to count, leaving
# out those that name one net and blockages only, where the block has no
# routing blockage of its own (own_blockages 0): those blockages are the
# repair's, and go before the block is written.
proc trunk_repair_markers {path own_blockages} {
  if {![file readable $path]} {
    utl::error FLW 978 "Trunk repair: no router report $path"
  }
  set real [dict create]
  set report [open $path]
  while {[gets $report line] >= 0} {
    if {[regexp {^\s*violation type:} $line] || [regexp {^\s*bbox = } $line] || [string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\s*srcs:(.*)$} $line match sources]} {
      utl::error FLW 979 "Trunk repair: unparsed line in $path: $line"
    }
    set nets [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] {string map {\\ {}} $name}]]
    set others [regsub -all {net:\S+} $sources {}]
    set others [regsub -all {obstruction:} $others {}]
    set obstruction [regexp {obstruction:} $sources]
    if {!$obstruction || $own_blockages > 0 || [llength $nets] > 1 || [string trim $others] ne ""} {
      foreach name $nets {
        dict incr real $name
      }
    }
  }
  close $report
  return $real
}

# The other sources of each net's markers in a router report, as a dict of
# net name to a list of net names, with "?" for a marker that names no other
# net (the net alone, or an instance) and "obstruction" for a blockage of the
# block's own. Markers against the repair's own blockages alone are left out,
# as in trunk_repair_markers.
proc trunk_repair_partners {path own_blockages} {
  if {![file readable $path]} {
    utl::error FLW 978 "Trunk repair: no router report $path"
  }
  set partners [dict create]
  set report [open $path]
  while {[gets $report line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line match sources]} continue
    set nets [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] {string map {\\ {}} $name}]]
    set others [regsub -all {net:\S+} $sources {}]
    set others [string trim [regsub -all {obstruction:} $others {}]]
    set obstruction [regexp {obstruction:} $sources]
    if {$obstruction && $own_blockages == 0 && [llength $nets] <= 1 && $others eq ""} continue
    foreach name $nets {
      set list {}
      if {[dict exists $partners $name]} {
        set list [dict get $partners $name]
      }
      foreach other $nets {
        if {$other ne $name} {
          lappend list $other
        }
      }
      if {[llength $nets] == 1 || $others ne ""} {
        lappend list "?"
      }
      if {$obstruction && $own_blockages > 0} {
        lappend list obstruction
      }
      dict set partners $name [lsort -unique $list]
    }
  }
  close $report
  return $partners
}

# M5 shapes of the held nets within 2 um of a pin of the repaired nets, as
# {x0 y0 x1 y1} widened by the M5 spacing
proc trunk_m5_held {held repair} {
  set tech [ord::get_db_tech]
  set m5 [$tech findLayer M5]
  set space [$m5 getSpacing]
  set bin [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set near [dict create]
  foreach net $repair {
    foreach box [trunk_pin_boxes $net] {
      lassign $box x0 y0 x1 y1
      for {set b [expr {$x0 / $bin - 1}]} {$b <= $x1 / $bin + 1} {incr b} {
        dict set near $b 1
      }
    }
  }
  set shapes {}
  foreach net $held {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set rect {}
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          if {[$via getBottomLayer] ne $m5 && [$via getTopLayer] ne $m5} continue
          lassign [$sbox getViaXY] vx vy
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] ne $m5} continue
            set rect [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
              [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
          }
        } elseif {[$sbox getTechLayer] eq $m5} {
          set rect [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        } else {
          continue
        }
        if {$rect eq {}} continue
        lassign $rect x0 y0 x1 y1
        set close 0
        for {set b [expr {$x0 / $bin}]} {$b <= $x1 / $bin} {incr b} {
          if {[dict exists $near $b]} {
            set close 1
            break
          }
        }
        if {$close} {
          lappend shapes [list [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]]
        }
      }
    }
  }
  puts "Trunk repair: [llength $shapes] M5 shapes of held nets near the repaired pins"
  return $shapes
}

proc trunk_repair {} {
  set marked [dict create]
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set round $::env(TRUNK_REPAIR_ROUND)
  puts "Trunk repair: round $round"
  set trunk [clock_trunk_nets $::env(CLOCK_PORTS)]
  set special [trunk_special_signals]

  set offenders [trunk_offenders $trunk]
  set before 0
  dict for {name count} $offenders {
    incr before $count
    puts "Trunk repair: $name has $count shapes off M5 and M6"
  }
  puts "Trunk repair: before: $before shapes off M5 and M6 on [dict size $offenders] of [llength $trunk] trunk nets"

  # Trunk nets that the router's check marked join the repair
  set forced 0
  foreach net $trunk {
    set property [odb::dbIntProperty_find $net trunk_force]
    if {$property eq "NULL" || $property eq ""} continue
    odb::dbProperty_destroy $property
    if {![dict exists $offenders [$net getName]]} {
      dict set offenders [$net getName] [trunk_off_layers $net]
    }
    dict set marked [$net getName] 1
    incr forced
  }
  puts "Trunk repair: $forced trunk nets marked by the router's check"
  # The marks of the last round's reverted trunk nets are this round's to set
  foreach net $trunk {
    set property [odb::dbIntProperty_find $net trunk_reverted]
    if {$property ne "NULL" && $property ne ""} {
      odb::dbProperty_destroy $property
    }
  }
  if {[dict size $offenders] == 0} {
    return
  }
  set repair {}
  foreach net $trunk {
    if {[dict exists $offenders [$net getName]]} {
      lappend repair $net
    }
  }

  # Signal nets that a marker of the last round named beside a trunk net
  # lose their wires, so that the trunk can take their place. The next
  # session routes them again around the trunk (trunk_reroute).
  set is_trunk [dict create]
  foreach net $trunk {
    dict set is_trunk [$net getName] 1
  }
  set round $::env(TRUNK_REPAIR_ROUND)
  set freed 0
  if {[string is integer -strict $round] && $round > 1} {
    set previous $::env(REPORTS_DIR)/trunk_repair_[expr {$round - 1}]_drc.rpt
    dict for {name count} [trunk_repair_markers $previous 0] {
      # The report and the database escape the brackets of bus bits
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
      }
      if {$net eq "NULL"} {
        utl::error FLW 981 "Trunk repair: net $name of a marker in $previous is not in the block"
      }
      if {[dict exists $is_trunk [$net getName]] || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      puts "Trunk repair: [$net getName] loses its wire, to be routed again after the trunk"
      incr freed
    }
  }
  puts "Trunk repair: $freed signal nets freed"

  # Hold every other signal net. A net without a wire is made special for
  # the time of the repair. Guides are kept aside, since the router reads
  # those of special nets too.
  set held {}
  set hidden {}
  set guides {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $repair $net] >= 0} continue
    foreach guide [$net getGuides] {
      lappend guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {[$net getWire] eq "NULL"} {
      $net clearGuides
      $net setSpecial
      lappend hidden $net
    } else {
      lappend held $net
    }
  }
  trunk_repair_hold $held
  puts "Trunk repair: [llength $held] nets held, [llength $hidden] nets without a wire left out"

  # Via stack windows at the repaired nets' pins, as in the trunk pass. The
  # M5 track of each stack must be clear of the held nets' M5 shapes as well
  # as of the power straps: in a trial of the square windows without them,
  # the last net left had its window over two signal wires on M5. Each round
  # takes the next clear M5 track by distance, so that a stalled round is
  # not repeated as it was.
  set power [concat [trunk_m5_power $block] [trunk_m5_held $held $repair]]
  trunk_stack_setup $block
  set choice 0
  if {[string is integer -strict $round]} {
    set choice [expr {($round - 1) % 3}]
  }
  set windows [trunk_net_stacks $repair $power $choice]
  set die [$block getDieArea]
  set area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

  # The repaired nets route from their global routing guides
  foreach net $repair {
    if {[llength [$net getGuides]] == 0} {
      utl::error FLW 976 "Trunk repair: [$net getName] has no routing guides"
    }
    set wire [$net getWire]
    $wire detach
    odb::dbIntProperty_create $net trunk_old [$wire getId]
  }

  # Markers against blockages are the repair's own only where the block has
  # no routing blockage of its own below M7. Its M7 blockages reserve tracks
  # for the chip (m7_reserve.tcl), and the repair blocks all of M7.
  set obstructions 0
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] ne "M7"} {
      incr obstructions
    }
  }
  puts "Trunk repair: the block has $obstructions routing blockages of its own below M7"
  set blockages {}
  foreach name {M2 M3 M4} {
    set layer [$tech findLayer $name]
    foreach rect [trunk_complement $area [dict get $windows $name]] {
      lappend blockages [odb::dbObstruction_create $block $layer {*}$rect]
    }
  }
  lappend blockages [odb::dbObstruction_create $block [$tech findLayer M7] {*}$area]
  puts "Trunk repair: [llength $repair] nets to route, [llength $blockages] routing blockages"

  set report $::env(REPORTS_DIR)/trunk_repair_${round}_drc.rpt
  file delete $report
  detailed_route -output_drc $report -droute_end_iter $::env(TRUNK_REPAIR_ITERATIONS) -verbose 1 \
    -no_pin_access

  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }

  # A net that a marker names together with a trunk net, a supply, an
  # instance or no other net, or that the router left without a wire, gets
  # its old wire back. A marker against the repair's own blockages alone is
  # no fault of the layout once they are gone. A net keeps its new wire only
  # where that has fewer shapes off M5 and M6 than the old one.
  set real [trunk_repair_markers $report $obstructions]
  set partners [trunk_repair_partners $report $obstructions]
  set is_held [dict create]
  foreach net $held {
    dict set is_held [string map {\\ {}} [$net getName]] $net
  }
  set to_free [dict create]
  set kept 0
  set reverted 0
  foreach net $repair {
    set property [odb::dbIntProperty_find $net trunk_old]
    set old [odb::dbWire_getWire $block [$property getValue]]
    if {$old eq "NULL" || $old eq ""} {
      utl::error FLW 977 "Trunk repair: the old wire of [$net getName] is lost"
    }
    odb::dbProperty_destroy $property
    set name [string map {\\ {}} [$net getName]]
    set old_count [dict get $offenders [$net getName]]
    set reason ""
    if {[$net getWire] eq "NULL"} {
      set reason "no new wire"
    } else {
      # A new wire whose markers that stand name only held signal nets
      # beside it is kept, and those nets lose their wires, for the
      # rerouting session to route them around it. In the closure run the
      # new wire of clknet_0_core_clk_regs met other held nets in each of
      # nine rounds, since each round freed only the last round's.
      set beside {}
      if {[dict exists $real $name]} {
        foreach partner [dict get $partners $name] {
          if {![dict exists $is_held $partner]} {
            set reason "[dict get $real $name] markers that stand without the blockages, one against $partner"
            break
          }
          lappend beside [dict get $is_held $partner]
        }
      }
    }
    if {$reason eq ""} {
      set new_count [trunk_off_layers $net]
      if {[dict exists $marked [$net getName]]} {
        if {$new_count > $old_count} {
          set reason "$new_count shapes off M5 and M6 against $old_count"
        }
      } elseif {$new_count >= $old_count} {
        set reason "$new_count shapes off M5 and M6 against $old_count"
      }
    }
    if {$reason ne ""} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $old attach $net
      puts "Trunk repair: [$net getName] keeps its old wire: $reason"
      # A marked net that keeps its old wire is left to stand in the next
      # check round, which marks the other trunk net of a marker alone
      if {[dict exists $marked [$net getName]]} {
        odb::dbIntProperty_create $net trunk_reverted 1
      }
      incr reverted
    } else {
      odb::dbWire_destroy $old
      foreach other $beside {
        dict set to_free [$other getName] $other
      }
      if {[llength $beside] > 0} {
        puts "Trunk repair: [$net getName] takes its new wire, beside [llength $beside] held signal nets"
      }
      incr kept
    }
  }

  trunk_release
  foreach net $hidden {
    $net clearSpecial
  }
  foreach entry $guides {
    lassign $entry net layer via_layer box congested jumper term
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
  }
  dict for {other_name other} $to_free {
    if {[$other getWire] eq "NULL"} {
      utl::error FLW 974 "Trunk repair: held net $other_name has no wire back"
    }
    odb::dbWire_destroy [$other getWire]
    puts "Trunk repair: $other_name loses its wire, beside a new trunk wire, to be routed again"
    incr freed
  }

  set after_offenders [trunk_offenders $trunk]
  set after 0
  dict for {name count} $after_offenders {
    incr after $count
    puts "Trunk repair: after: $name has $count shapes off M5 and M6"
  }
  puts "Trunk repair: [dict size $real] nets in markers that stand without the blockages, $kept nets routed again, $reverted kept their old wires"
  puts "Trunk repair: after: $after shapes off M5 and M6 on [dict size $after_offenders] of [llength $trunk] trunk nets"
  if {$after >= $before && $freed == 0} {
    puts "Trunk repair: stalled"
  }
  trunk_special_check $special "Trunk repair"
}

# Route every signal net that has no wire, with the rest held: the nets that
# the trunk repair freed
proc trunk_reroute {} {
  set block [ord::get_db_block]
  set special [trunk_special_signals]
  set open {}
  set is_open [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net getWire] eq "NULL" && $terms >= 2} {
      if {[llength [$net getGuides]] == 0} {
        utl::error FLW 982 "Trunk reroute: [$net getName] has no routing guides"
      }
      lappend open $net
      dict set is_open [$net getName] 1
    }
  }
  puts "Trunk reroute: [llength $open] nets to route"
  # Keep-out boxes that the router's check left on the nets (trunk_check)
  set keepouts {}
  foreach net [$block getNets] {
    set property [odb::dbStringProperty_find $net trunk_keepout]
    if {$property eq "NULL" || $property eq ""} continue
    if {[dict exists $is_open [$net getName]]} {
      foreach entry [split [$property getValue] ";"] {
        lappend keepouts $entry
      }
    }
    odb::dbProperty_destroy $property
  }
  # Nothing is changed where there is nothing to route. The first flow run
  # of this session returned only after it had made the nets without a wire
  # special, and 81 single-pin nets stayed special in the block.
  if {[llength $open] == 0} {
    return
  }
  set held {}
  set hidden {}
  set guides {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $is_open [$net getName]]} continue
    foreach guide [$net getGuides] {
      lappend guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {[$net getWire] eq "NULL"} {
      $net clearGuides
      $net setSpecial
      lappend hidden $net
    } else {
      lappend held $net
    }
  }
  trunk_repair_hold $held
  set tech [ord::get_db_tech]
  set blockages {}
  foreach entry $keepouts {
    lassign $entry layer_name x0 y0 x1 y1
    lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer_name] $x0 $y0 $x1 $y1]
  }
  puts "Trunk reroute: [llength $blockages] keep-out blockages from the router's check"
  set report $::env(REPORTS_DIR)/trunk_reroute_$::env(TRUNK_REPAIR_ROUND)_drc.rpt
  file delete $report
  detailed_route -output_drc $report -droute_end_iter $::env(TRUNK_REROUTE_ITERATIONS) -verbose 1 \
    -no_pin_access
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  # A net that the blockages left without a wire is routed again without them
  set again 0
  foreach net $open {
    if {[$net getWire] eq "NULL"} {
      incr again
    }
  }
  if {$again > 0 && [llength $blockages] > 0} {
    puts "Trunk reroute: $again nets without a wire, routed again without the keep-out blockages"
    file delete $report
    detailed_route -output_drc $report -droute_end_iter $::env(TRUNK_REROUTE_ITERATIONS) -verbose 1 \
      -no_pin_access
  }
  trunk_release
  foreach net $hidden {
    $net clearSpecial
  }
  foreach entry $guides {
    lassign $entry net layer via_layer box congested jumper term
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
  }
  set unrouted 0
  foreach net $open {
    if {[$net getWire] eq "NULL"} {
      puts "Trunk reroute: [$net getName] has no wire"
      incr unrouted
      continue
    }
    set property [odb::dbIntProperty_find $net trunk_rerouted]
    if {$property eq "NULL" || $property eq ""} {
      odb::dbIntProperty_create $net trunk_rerouted 1
    }
  }
  lassign [trunk_markers $report] markers marked
  puts "Trunk reroute: $markers markers, $unrouted nets without a wire"
  trunk_special_check $special "Trunk reroute"
}

# The router's own check of the whole block, with every net regular. Its
# routing, with the other nets held, missed a corner-spacing error between a
# repaired trunk net and a held via (the third flow run of the repair). Each
# signal net that a marker names beside a trunk net loses its wire, for the
# rerouting session that follows, which routes it around the trunk. The
# marker's box, widened by TRUNK_KEEPOUT_UM, is kept on the net (property
# trunk_keepout) as a blockage on the marker's layer for that session: in the
# seventh run, a net routed again beside a held trunk net ended 27 nm from
# the trunk's via on M4 (an end-of-line error that the router, with the trunk
# held, did not see), and the same net routed again from the same start
# takes the same way.
# Markers of the router's check report that name a trunk net (is_trunk: a
# dict of trunk net names), as a list of {names layer x0 y0 x1 y1} in um,
# and the number of markers in the report
proc trunk_check_markers {path is_trunk} {
  if {![file readable $path]} {
    utl::error FLW 986 "Trunk check: the router's check wrote no report $path"
  }
  set markers 0
  set beside {}
  set names {}
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
      incr markers
      set names {}
      continue
    }
    if {[string trim $line] eq ""} continue
    if {[regexp {^\s*srcs:(.*)$} $line match sources]} {
      set names [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] {string map {\\ {}} $name}]
      continue
    }
    if {![regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)\s*$} \
            $line match x0 y0 x1 y1 layer_name]} {
      close $stream
      utl::error FLW 987 "Trunk check: unparsed line in $path: $line"
    }
    foreach name $names {
      if {[dict exists $is_trunk $name]} {
        lappend beside [list $names $layer_name $x0 $y0 $x1 $y1]
        break
      }
    }
  }
  close $stream
  return [list $markers $beside]
}

proc trunk_check {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set round $::env(TRUNK_CHECK_ROUND)
  set scale [$block getDbUnitsPerMicron]
  set keepout [expr {round($::env(TRUNK_KEEPOUT_UM) * $scale)}]
  set trunk [clock_trunk_nets $::env(CLOCK_PORTS)]
  set is_trunk [dict create]
  foreach net $trunk {
    dict set is_trunk [string map {\\ {}} [$net getName]] 1
  }
  set die [$block getDieArea]
  set report $::env(REPORTS_DIR)/trunk_check_${round}_drc.rpt
  file delete $report
  drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $report
  lassign [trunk_check_markers $report $is_trunk] markers beside

  # Add the markers between a signal net that a rerouting session routed and
  # another net. The closure run's second rerouting left a corner-spacing
  # error between net5933 and a held signal net, away from the trunk.
  set is_rerouted [dict create]
  foreach net [$block getNets] {
    set property [odb::dbIntProperty_find $net trunk_rerouted]
    if {$property ne "NULL" && $property ne ""} {
      dict set is_rerouted [string map {\\ {}} [$net getName]] 1
    }
  }
  lassign [trunk_check_markers $report $is_rerouted] count rerouted_markers
  set added 0
  foreach marker $rerouted_markers {
    lassign $marker names
    if {[llength [lsort -unique $names]] < 2} continue
    set trunk_named 0
    foreach name $names {
      if {[dict exists $is_trunk $name]} {
        set trunk_named 1
      }
    }
    if {$trunk_named} continue
    lappend beside $marker
    incr added
  }
  puts "Trunk check: $added markers between a rerouted signal net and another signal net"
  set freed 0
  set kept 0
  set forced 0
  foreach marker $beside {
    lassign $marker names layer_name x0 y0 x1 y1
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      utl::error FLW 989 "Trunk check: layer $layer_name of a marker is not in the technology"
    }
    set box [list [expr {round($x0 * $scale) - $keepout}] [expr {round($y0 * $scale) - $keepout}] \
      [expr {round($x1 * $scale) + $keepout}] [expr {round($y1 * $scale) + $keepout}]]

    # Mark both trunk nets of a marker between two of them for a repair
    # round, which routes them again together as regular nets. The closure
    # run's repair routed one trunk net into a short with another that it
    # held, and this check saw it but freed no signal net.
    set trunk_names {}
    foreach name $names {
      if {[dict exists $is_trunk $name]} {
        lappend trunk_names $name
      }
    }
    set trunk_names [lsort -unique $trunk_names]
    if {[llength $trunk_names] >= 2} {
      set trunk_marker_nets {}
      foreach name $trunk_names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {[ \\[ ] \\]} $name]]
        }
        if {$net eq "NULL"} {
          utl::error FLW 988 "Trunk check: net $name of a marker is not in the block"
        }
        lappend trunk_marker_nets $net
      }
      # A trunk net that the last repair round could not route again keeps
      # its wire, and the others route around it. In the closure run the
      # repair took a new wire for clknet_leaf_236_core_clk beside the old
      # one of clknet_leaf_237_core_clk, whose new wire it had refused, and
      # the same corner-spacing error came back in three check rounds.
      set standing {}
      foreach net $trunk_marker_nets {
        set property [odb::dbIntProperty_find $net trunk_reverted]
        if {$property eq "NULL" || $property eq ""} {
          lappend standing $net
        }
      }
      if {[llength $standing] == 0} {
        set standing $trunk_marker_nets
      }
      foreach net $standing {
        set property [odb::dbIntProperty_find $net trunk_force]
        if {$property eq "NULL" || $property eq ""} {
          odb::dbIntProperty_create $net trunk_force 1
          puts "Trunk check: trunk net [$net getName] is marked for a repair round"
          incr forced
        }
      }
    }

    foreach name $names {
      if {[dict exists $is_trunk $name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
      }
      if {$net eq "NULL"} {
        utl::error FLW 988 "Trunk check: net $name of a marker is not in the block"
      }
      if {[$net isSpecial]} continue
      # Blockages only on the routing layers above the pins' M1
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2} {
        set entry "$layer_name $box"
        set property [odb::dbStringProperty_find $net trunk_keepout]
        if {$property eq "NULL" || $property eq ""} {
          odb::dbStringProperty_create $net trunk_keepout $entry
        } else {
          $property setValue "[$property getValue];$entry"
        }
        incr kept
      }
      if {[$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      puts "Trunk check: [$net getName] loses its wire, to be routed again after the trunk"
      incr freed
    }
  }
  puts "Trunk check: $markers markers on the block, $freed signal nets freed beside the trunk, $kept keep-out boxes, $forced trunk nets marked"
}
