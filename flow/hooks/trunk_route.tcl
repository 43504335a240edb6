# Clock trunk routed on M5 and M6, with via stacks at its pins

# The product rule keeps the clock nets from the port to the last buffer
# above the leaf clusters on M5 and M6, apart from the via stacks to pins.
# Global routing gives these nets M5 and M6 only (route_pre.tcl), but the
# detailed router reaches their pins through M2 to M4 and left 859 shapes
# off those layers in the fifth run (runs/fourth_route.rst).
#
# So the trunk is routed on its own, before the other nets, in a session of
# its own between global and detailed routing (flow/trunk.tcl):
#   1. Every other signal net is made special for the time of this pass, so
#      that the router leaves it alone.
#   2. M2 to M4 are blocked everywhere except the windows of one via stack
#      at each trunk pin, from its access point up to the nearest M5 track
#      clear of the power straps, and M7 is blocked. Each window holds one
#      landing of its layer at minimum area with its line-end reach, so the
#      router can only climb to M5 there.
#   3. The detailed router routes the trunk nets alone. The pass stops the
#      flow if a trunk net is left without a wire or with a marker.
#   4. The blockages go, the other nets are made regular again, and each
#      trunk net is held: its shapes are copied into special wires, which
#      the router treats as fixed metal, and its routed wire is detached and
#      kept under the net's property trunk_wire. A trunk net that a marker
#      names loses its wire instead and is routed with the other nets.
# Detailed routing gives each held net its routed wire back before the main
# routing starts (route_detail_pre.tcl): held as special nets through it, the
# trunk made the router crash as it wrote the access points back.
# route_detail_post.tcl releases any net that is still held; in the sixth
# run none was.

source $::env(HOOKS_DIR)/clock_nets.tcl

# Pin shapes of an instance terminal on routing layers, in database units:
# a list of {layer x0 y0 x1 y1}
proc trunk_pin_rects {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set bbox [$inst getBBox]
  set llx [$bbox xMin]
  set lly [$bbox yMin]
  set w [$master getWidth]
  set h [$master getHeight]
  set rects {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      switch -- [$inst getOrient] {
        R0 { set rect [list [expr {$llx + $x0}] [expr {$lly + $y0}] [expr {$llx + $x1}] [expr {$lly + $y1}]] }
        MX { set rect [list [expr {$llx + $x0}] [expr {$lly + $h - $y1}] [expr {$llx + $x1}] [expr {$lly + $h - $y0}]] }
        MY { set rect [list [expr {$llx + $w - $x1}] [expr {$lly + $y0}] [expr {$llx + $w - $x0}] [expr {$lly + $y1}]] }
        R180 { set rect [list [expr {$llx + $w - $x1}] [expr {$lly + $h - $y1}] [expr {$llx + $w - $x0}] [expr {$lly + $h - $y0}]] }
        default {
          utl::error FLW 970 "Trunk: orientation [$inst getOrient] of [$inst getName] is not handled"
        }
      }
      lappend rects [list [$layer getName] {*}$rect]
    }
  }
  return $rects
}

# The M5 power straps, as {x0 y0 x1 y1}, widened by the M5 spacing that a
# strap of their width needs (72 nm for 120 nm straps, against 24 nm between
# minimum wires). The vias from the rails to the straps lie inside them.
proc trunk_m5_power {block} {
  set m5 [[ord::get_db_tech] findLayer M5]
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $m5} continue
        set space [$m5 getSpacing [expr {min([$sbox getDX], [$sbox getDY])}] [expr {max([$sbox getDX], [$sbox getDY])}]]
        lappend shapes [list [expr {[$sbox xMin] - $space}] [$sbox yMin] [expr {[$sbox xMax] + $space}] [$sbox yMax]]
      }
    }
  }
  return $shapes
}

# Rectangles that cover the area minus the windows, each as {x0 y0 x1 y1}
proc trunk_complement {area windows} {
  lassign $area ax0 ay0 ax1 ay1
  set ys [list $ay0 $ay1]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    lappend ys [expr {max($ay0, min($ay1, $y0))}] [expr {max($ay0, min($ay1, $y1))}]
  }
  set ys [lsort -integer -unique $ys]
  set windows [lsort -integer -index 1 $windows]
  set rects {}
  set open [dict create]
  set active {}
  set next 0
  set count [llength $windows]
  for {set i 0} {$i < [llength $ys] - 1} {incr i} {
    set lo [lindex $ys $i]
    set hi [lindex $ys [expr {$i + 1}]]
    while {$next < $count && [lindex $windows $next 1] <= $lo} {
      lappend active [lindex $windows $next]
      incr next
    }
    set spans {}
    set kept {}
    foreach window $active {
      lassign $window x0 y0 x1 y1
      if {$y1 <= $lo} continue
      lappend kept $window
      lappend spans [list $x0 $x1]
    }
    set active $kept
    # Gaps between the merged window spans across this band
    set gaps {}
    set x $ax0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {$x0 > $x} {
        lappend gaps [list $x [expr {min($x0, $ax1)}]]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < $ax1} {
      lappend gaps [list $x $ax1]
    }
    # Extend the open rectangles with the same gap, close the rest
    set still [dict create]
    foreach gap $gaps {
      if {[dict exists $open $gap]} {
        dict set still $gap [dict get $open $gap]
      } else {
        dict set still $gap $lo
      }
    }
    dict for {gap start} $open {
      if {![dict exists $still $gap]} {
        lassign $gap x0 x1
        lappend rects [list $x0 $start $x1 $lo]
      }
    }
    set open $still
  }
  dict for {gap start} $open {
    lassign $gap x0 x1
    lappend rects [list $x0 $start $x1 $ay1]
  }
  return $rects
}

# The markers in a detailed-router report: their number, and the nets that
# they name
proc trunk_markers {path} {
  if {![file readable $path]} {
    utl::error FLW 971 "Trunk: no router report $path"
  }
  set count 0
  set nets [dict create]
  set report [open $path]
  while {[gets $report line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:} $line]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        dict set nets [string map {\\ {}} $name] 1
      }
    } elseif {![regexp {^\s*bbox = } $line] && [string trim $line] ne ""} {
      utl::error FLW 975 "Trunk: unparsed line in $path: $line"
    }
  }
  close $report
  return [list $count [dict keys $nets]]
}

# Half extents {along across} of a via's enclosure on one layer, for a layer
# whose preferred direction is horizontal when horizontal is 1
proc trunk_via_half {via_name layer_name horizontal} {
  set via [[ord::get_db_tech] findVia $via_name]
  if {$via eq "NULL"} {
    utl::error FLW 976 "Trunk: the technology has no via $via_name"
  }
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ne $layer_name} continue
    set dx [expr {([$box xMax] - [$box xMin]) / 2}]
    set dy [expr {([$box yMax] - [$box yMin]) / 2}]
    return [expr {$horizontal ? [list $dx $dy] : [list $dy $dx]}]
  }
  utl::error FLW 977 "Trunk: via $via_name has no shape on $layer_name"
}

proc trunk_nearest {tracks value} {
  set low 0
  set high [expr {[llength $tracks] - 1}]
  while {$high - $low > 1} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $tracks $middle] <= $value} {
      set low $middle
    } else {
      set high $middle
    }
  }
  set a [lindex $tracks $low]
  set b [lindex $tracks $high]
  return [expr {abs($a - $value) <= abs($b - $value) ? $a : $b}]
}

# Layer geometry of the via stack from M1 or M2 up to M5: for each of M2 to
# M4 its direction, the half extents of the vias below and above it, its
# spacing, and the length that its minimum area needs at minimum width
proc trunk_stack_setup {block} {
  global trunk_stack
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set vias {M2 {VIA12 VIA23} M3 {VIA23 VIA34} M4 {VIA34 VIA45}}
  foreach name {M2 M3 M4} {
    set layer [$tech findLayer $name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    lassign [dict get $vias $name] below above
    set width [$layer getWidth]
    set area [expr {[$layer getArea] * $dbu * $dbu}]
    dict set trunk_stack $name [dict create horizontal $horizontal \
      below [trunk_via_half $below $name $horizontal] above [trunk_via_half $above $name $horizontal] \
      spacing [$layer getSpacing] min_length [expr {int(ceil($area / $width)) + 2}]]
  }
  # Margins to the blockages. On M2 and M3 they keep the end-of-line
  # keep-out (31 nm ahead) and the parallel-edge reach of the end-of-line
  # rule (20 nm aside) clear, and stay under one pitch beside the wire so
  # that the next track stays blocked. The router holds M4 wires 72 nm from
  # the blockages on every side, the spacing of wide M4, even with the
  # blockages' rule width set to the minimum.
  foreach name {M2 M3} {
    dict set trunk_stack $name end [expr {round(0.040 * $dbu)}]
    dict set trunk_stack $name spacing [expr {round(0.026 * $dbu)}]
  }
  dict set trunk_stack M4 end [expr {round(0.074 * $dbu)}]
  dict set trunk_stack M4 spacing [expr {round(0.074 * $dbu)}]
  dict set trunk_stack tracks M3 [[$block findTrackGrid [$tech findLayer M3]] getGridX]
  dict set trunk_stack tracks M4 [[$block findTrackGrid [$tech findLayer M4]] getGridY]
  dict set trunk_stack tracks M5 [[$block findTrackGrid [$tech findLayer M5]] getGridX]
  dict set trunk_stack m5_half [expr {[[$tech findLayer M5] getWidth] / 2}]
}

# Window of one landing: the shape that joins a via at position a to one at
# b along the layer's direction, at the cross position c, with room on
# either side for the router to grow it to the layer's minimum length, then
# the line-end reach along the layer and the spacing across it
proc trunk_landing {name a b c} {
  global trunk_stack
  set layer [dict get $trunk_stack $name]
  lassign [dict get $layer below] below_along below_across
  lassign [dict get $layer above] above_along above_across
  set low [expr {min($a - $below_along, $b - $above_along)}]
  set high [expr {max($a + $below_along, $b + $above_along)}]
  set short [expr {max(0, [dict get $layer min_length] - ($high - $low))}]
  set low [expr {$low - $short - [dict get $layer end]}]
  set high [expr {$high + $short + [dict get $layer end]}]
  set half [expr {max($below_across, $above_across) + [dict get $layer spacing]}]
  if {[dict get $layer horizontal]} {
    return [list $name $low [expr {$c - $half}] $high [expr {$c + $half}]]
  }
  return [list $name [expr {$c - $half}] $low [expr {$c + $half}] $high]
}

# Windows of the via stack from an access point on M1 or M2 up to M5, one
# on each layer that the stack lands on, as {layer x0 y0 x1 y1}. The M3 via
# column is the M3 track nearest the access point, the M4 landing the M4
# track nearest it, and the M5 track the nearest one whose wire stays clear
# of the power straps around the landing, or with choice k the k-th nearest
# clear one. Also returns the lateral offset that the landings take, in
# database units.
proc trunk_stack_windows {layer ax ay power choice} {
  global trunk_stack
  set tracks [dict get $trunk_stack tracks]
  set x3 [trunk_nearest [dict get $tracks M3] $ax]
  set y4 [trunk_nearest [dict get $tracks M4] $ay]
  set half [dict get $trunk_stack m5_half]
  set m5 [dict get $tracks M5]
  set nearest [lsearch -exact -integer -sorted $m5 [trunk_nearest $m5 $x3]]
  set clear_tracks {}
  foreach step {0 -1 1 -2 2 -3 3 -4 4} {
    set x [lindex $m5 [expr {$nearest + $step}]]
    if {$x eq ""} continue
    set clear 1
    foreach shape $power {
      lassign $shape px0 py0 px1 py1
      if {$py1 < $y4 || $py0 > $y4} continue
      if {$x + $half > $px0 && $x - $half < $px1} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend clear_tracks [list [expr {abs($x - $x3)}] $x]
    }
  }
  # The router picks the M5 track itself, so the M4 window holds the
  # landings to the two nearest clear tracks
  if {[llength $clear_tracks] == 0} {
    set x5 [lindex $m5 $nearest]
    set x5_other $x5
  } else {
    set clear_tracks [lsort -integer -index 0 $clear_tracks]
    set last [expr {[llength $clear_tracks] - 1}]
    set x5 [lindex $clear_tracks [expr {min($choice, $last)}] 1]
    set x5_other [lindex $clear_tracks [expr {min($choice + 1, $last)}] 1]
  }
  set windows {}
  if {$layer eq "M1"} {
    lappend windows [trunk_landing M2 $ax $x3 $ay]
  }
  lappend windows [trunk_landing M3 $ay $y4 $x3]
  lassign [trunk_landing M4 $x3 $x5 $y4] name x0 y0 x1 y1
  lassign [trunk_landing M4 $x3 $x5_other $y4] name other_x0 other_y0 other_x1 other_y1
  lappend windows [list M4 [expr {min($x0, $other_x0)}] $y0 [expr {max($x1, $other_x1)}] $y1]
  set offset [expr {abs($ax - $x3) + abs($ay - $y4) + abs($x3 - $x5)}]
  return [list $windows $offset]
}

# Access points of an instance pin, as {layer x y}
proc trunk_access_points {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  set points {}
  foreach ap [$iterm getPrefAccessPoints] {
    lassign [$ap getPoint] px py
    lappend points [list [[$ap getLayer] getName] [expr {$x + $px}] [expr {$y + $py}]]
  }
  return $points
}

# Stack windows of every pin of the given nets, by layer, with the pins'
# own M2 shapes kept open. A pin without an access point keeps a window of
# its shapes on each layer.
proc trunk_net_stacks {nets power {choice 0}} {
  set windows [dict create M2 {} M3 {} M4 {}]
  set pins 0
  set bare 0
  set lateral 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      incr pins
      set rects [trunk_pin_rects $iterm]
      foreach rect $rects {
        lassign $rect layer x0 y0 x1 y1
        if {$layer eq "M2"} {
          dict lappend windows M2 [list $x0 $y0 $x1 $y1]
        }
      }
      set points [trunk_access_points $iterm]
      # A pin with M2 shapes can also be reached by a via up from them at
      # the access point's M3 column: open that M3 landing too
      foreach rect $rects {
        lassign $rect layer x0 y0 x1 y1
        if {$layer ne "M2"} continue
        foreach point $points {
          lassign $point point_layer x y
          if {$x < $x0 || $x > $x1} continue
          set extra [trunk_stack_windows M2 $x [expr {($y0 + $y1) / 2}] $power $choice]
          foreach window [lindex $extra 0] {
            dict lappend windows [lindex $window 0] [lrange $window 1 end]
          }
        }
      }
      set best ""
      foreach point $points {
        lassign $point layer x y
        if {$layer ni {M1 M2}} continue
        set stack [trunk_stack_windows $layer $x $y $power $choice]
        if {$best eq "" || [lindex $stack 1] < [lindex $best 1]} {
          set best $stack
        }
      }
      if {$best eq ""} {
        incr bare
        puts "Trunk: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no access point on M1 or M2"
        foreach rect $rects {
          lassign $rect layer x0 y0 x1 y1
          foreach name {M2 M3 M4} {
            dict lappend windows $name [list $x0 $y0 $x1 $y1]
          }
        }
        continue
      }
      lassign $best stack offset
      set lateral [expr {max($lateral, $offset)}]
      foreach window $stack {
        dict lappend windows [lindex $window 0] [lrange $window 1 end]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set name [[$box getTechLayer] getName]
          if {$name in {M2 M3 M4}} {
            dict lappend windows $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
  }
  puts "Trunk: stack windows at $pins pins, $bare without an access point, largest lateral offset $lateral dbu"
  return $windows
}

# Route the trunk nets alone, then hold them
proc trunk_route {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set trunk [clock_trunk_nets $::env(CLOCK_PORTS)]
  set is_trunk [dict create]
  foreach net $trunk {
    dict set is_trunk [$net getName] 1
  }

  # Windows of a via stack at each trunk pin, one on each of M2 to M4, so
  # that the router can only climb from the pin to M5. With one square
  # window of 0.48 um on all three layers it ran the trunk sideways on M2 to
  # M4 for up to 0.49 um at a pin.
  set power [trunk_m5_power $block]
  trunk_stack_setup $block
  set windows [trunk_net_stacks $trunk $power]

  # Blockages on M2 to M4 outside the windows, and on M7
  set die [$block getDieArea]
  set area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set blockages {}
  # The blockages are wide, and the router would hold a wire to the spacing
  # of wide metal (72 nm on M4), so they take the layer's minimum width for
  # their rules
  foreach name {M2 M3 M4} {
    set layer [$tech findLayer $name]
    foreach rect [trunk_complement $area [dict get $windows $name]] {
      set blockage [odb::dbObstruction_create $block $layer {*}$rect]
      $blockage setEffectiveWidth [$layer getWidth]
      lappend blockages $blockage
    }
  }
  lappend blockages [odb::dbObstruction_create $block [$tech findLayer M7] {*}$area]
  puts "Trunk: [llength $blockages] routing blockages for the trunk pass"

  # Other signal nets are left out of this pass. The router reads the
  # guides of special nets too, so their guides are kept aside.
  set hidden {}
  set guides {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $is_trunk [$net getName]]} continue
    $net setSpecial
    lappend hidden $net
    foreach guide [$net getGuides] {
      lappend guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
  }
  foreach net $trunk {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  set report $::env(REPORTS_DIR)/5_route_trunk_drc.rpt
  # The router takes the access points that pin_access wrote in the global
  # routing stage. Its own pin access, with the other nets special, stopped
  # when it wrote the access points back (a crash in dbITerm::setAccessPoint).
  detailed_route -output_drc $report -droute_end_iter $::env(TRUNK_ROUTE_ITERATIONS) -verbose 1 \
    -no_pin_access

  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  foreach net $hidden {
    $net clearSpecial
  }
  foreach entry $guides {
    lassign $entry net layer via_layer box congested jumper term
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
  }
  puts "Trunk: [llength $guides] guides of [llength $hidden] other nets restored"

  set open 0
  foreach net $trunk {
    if {[$net getWire] eq "NULL"} {
      puts "Trunk: [$net getName] has no wire"
      incr open
    }
  }
  if {$open > 0} {
    utl::error FLW 972 "Trunk: $open trunk nets without a wire after the trunk pass"
  }

  # A trunk net that a marker names loses its wire and is routed with the
  # other nets, which can take it off M5 and M6 near its pins: the audit
  # counts that. The others are held.
  lassign [trunk_markers $report] markers marked
  set held {}
  set left 0
  foreach net $trunk {
    if {[string map {\\ {}} [$net getName]] in $marked} {
      odb::dbWire_destroy [$net getWire]
      puts "Trunk: [$net getName] is named by a marker and is routed with the other nets"
      incr left
    } else {
      lappend held $net
    }
  }
  puts "Trunk: [llength $trunk] trunk nets routed, $markers markers, $left nets left to the main routing"
  trunk_hold $held
}

# Make each trunk net special, with its routed shapes as special wires,
# and keep its routed wire aside
proc trunk_hold {nets} {
  set block [ord::get_db_block]
  set held 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      utl::error FLW 973 "Trunk: [$net getName] has no wire to hold"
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
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    $wire detach
    # The router reads the guides of special nets too, and stops on them
    $net clearGuides
    odb::dbIntProperty_create $net trunk_wire [$wire getId]
    $net setSpecial
    incr held
  }
  puts "Trunk: $held trunk nets held as special wires"
}

# Give each held trunk net its routed wire back
proc trunk_release {} {
  set block [ord::get_db_block]
  set released 0
  foreach net [$block getNets] {
    set property [odb::dbIntProperty_find $net trunk_wire]
    if {$property eq "NULL" || $property eq ""} continue
    set wire [odb::dbWire_getWire $block [$property getValue]]
    if {$wire eq "NULL" || $wire eq ""} {
      utl::error FLW 974 "Trunk: the routed wire of [$net getName] is lost"
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
    odb::dbProperty_destroy $property
    incr released
  }
  puts "Trunk: $released trunk nets given their routed wires back"
}
