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
#   2. M2 to M4 are blocked everywhere except a window of TRUNK_WINDOW_UM
#      square at each trunk pin, and M7 is blocked. The router must climb
#      to M5 inside the window. The window is moved sideways, within the
#      pin's reach, away from the M5 power straps. With M2 left open in a
#      trial, the router ran the trunk along M2 to other pins' windows (44
#      M2 shapes longer than 0.5 um after the first iteration).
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

# Free M5 tracks in a window: tracks whose wire, with half its width on
# each side, stays clear of every M5 power shape across the window, and
# lies at least one M4 pitch inside the window's sides, since the M4 line
# end below it keeps 48 nm clear of the blockages (end-of-line keep-out)
proc trunk_free_tracks {window tracks half power} {
  lassign $window x0 y0 x1 y1
  set edge [[[ord::get_db_tech] findLayer M4] getPitch]
  set free 0
  foreach x $tracks {
    if {$x - $half < $x0 + $edge || $x + $half > $x1 - $edge} continue
    set clear 1
    foreach shape $power {
      lassign $shape px0 py0 px1 py1
      if {$py1 <= $y0 || $py0 >= $y1} continue
      if {$x + $half > $px0 && $x - $half < $px1} {
        set clear 0
        break
      }
    }
    incr free $clear
  }
  return $free
}

# The window of one pin: a square of side size that holds the pin with a
# margin of one M2 pitch all round, moved sideways by whole M5 pitches to the
# place with the most free M5 tracks. A pin with shapes on M2 (the clock-gate
# clock pins, up to 2.12 um long) keeps a part of them inside, and may move
# along them; those shapes get blockage-free strips of their own on M2. The
# window grows in height to hold them with two pitches, up to limit. An M1
# pin wider than the window keeps the middle of its longest shape inside.
proc trunk_window {rects size limit block power} {
  set tech [ord::get_db_tech]
  set margin [[$tech findLayer M2] getPitch]
  set bx0 ""
  foreach rect $rects {
    lassign $rect layer x0 y0 x1 y1
    if {$bx0 eq ""} {
      lassign [list $x0 $y0 $x1 $y1] bx0 by0 bx1 by1
    }
    set bx0 [expr {min($bx0, $x0)}]
    set by0 [expr {min($by0, $y0)}]
    set bx1 [expr {max($bx1, $x1)}]
    set by1 [expr {max($by1, $y1)}]
  }
  # Extent of the shapes above M1, which the window must hold
  set upper ""
  foreach rect $rects {
    lassign $rect layer x0 y0 x1 y1
    if {$layer eq "M1"} continue
    if {$upper eq ""} {
      set upper [list $x0 $y0 $x1 $y1]
    }
    lassign $upper ux0 uy0 ux1 uy1
    set upper [list [expr {min($ux0, $x0)}] [expr {min($uy0, $y0)}] [expr {max($ux1, $x1)}] [expr {max($uy1, $y1)}]]
  }
  set width $size
  set height $size
  # Range of the window's left edge
  if {$upper ne ""} {
    # The M2 shapes have blockage-free strips of their own on M2, so the
    # window need only hold one pitch more than a minimum M2 segment of
    # them on each side
    lassign $upper ux0 uy0 ux1 uy1
    set hold [expr {min($ux1 - $ux0, 3 * $margin)}]
    set lo [expr {$ux0 + $hold - $width + $margin}]
    set hi [expr {$ux1 - $hold - $margin}]
    set height [expr {min($limit, max($size, $uy1 - $uy0 + 4 * $margin))}]
  } elseif {$bx1 - $bx0 + 2 * $margin <= $width} {
    set lo [expr {$bx1 + $margin - $width}]
    set hi [expr {$bx0 - $margin}]
  } else {
    set best_length -1
    foreach rect $rects {
      lassign $rect layer x0 y0 x1 y1
      if {$x1 - $x0 > $best_length} {
        set best_length [expr {$x1 - $x0}]
        set cx [expr {($x0 + $x1) / 2}]
      }
    }
    set lo [expr {$cx + $margin - $width}]
    set hi [expr {$cx - $margin}]
  }
  if {$lo > $hi} {
    set lo [expr {($lo + $hi) / 2}]
    set hi $lo
  }
  set cy [expr {($by0 + $by1) / 2}]
  set wy0 [expr {$cy - $height / 2}]
  set wy1 [expr {$wy0 + $height}]
  set centre [expr {($lo + $hi) / 2}]

  set m5 [$tech findLayer M5]
  set pitch [$m5 getPitch]
  set half_wire [expr {[$m5 getWidth] / 2}]
  set near {}
  foreach x [[$block findTrackGrid $m5] getGridX] {
    if {$x >= $lo && $x <= $hi + $width} {
      lappend near $x
    }
  }
  set local {}
  foreach shape $power {
    lassign $shape px0 py0 px1 py1
    if {$px1 < $lo || $px0 > $hi + $width || $py1 < $wy0 || $py0 > $wy1} continue
    lappend local $shape
  }
  set best ""
  set best_free -1
  set steps [expr {int(($hi - $lo) / (2 * $pitch)) + 1}]
  for {set i 0} {$i <= 2 * $steps} {incr i} {
    set step [expr {$i % 2 ? ($i + 1) / 2 : -$i / 2}]
    set wx0 [expr {$centre + $step * $pitch}]
    if {$wx0 < $lo || $wx0 > $hi} continue
    set window [list $wx0 $wy0 [expr {$wx0 + $width}] $wy1]
    set free [trunk_free_tracks $window $near $half_wire $local]
    if {$free > $best_free} {
      set best_free $free
      set best $window
    }
  }
  if {$best eq ""} {
    set best [list $centre $wy0 [expr {$centre + $width}] $wy1]
    set best_free [trunk_free_tracks $best $near $half_wire $local]
  }
  return [list $best $best_free]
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

# Route the trunk nets alone, then hold them
proc trunk_route {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set size [expr {round($::env(TRUNK_WINDOW_UM) * $dbu)}]
  set limit [expr {round($::env(TRUNK_WINDOW_MAX_UM) * $dbu)}]
  set trunk [clock_trunk_nets $::env(CLOCK_PORTS)]
  set is_trunk [dict create]
  foreach net $trunk {
    dict set is_trunk [$net getName] 1
  }

  # Windows at the trunk pins, and strips on M2 and M3 along the pins' M2
  # shapes, which can be longer than a window (2.12 um on ICGx6p67DC and
  # ICGx8DC). The router reaches such a pin with a via up to M3 at any point
  # along it; an M3 wire in a strip is at most 0.09 um long.
  set power [trunk_m5_power $block]
  set margin [[$tech findLayer M2] getPitch]
  set windows {}
  set m2_windows {}
  set pins 0
  set tight 0
  foreach net $trunk {
    foreach iterm [$net getITerms] {
      set rects [trunk_pin_rects $iterm]
      lassign [trunk_window $rects $size $limit $block $power] window free
      lappend windows $window
      foreach rect $rects {
        lassign $rect layer x0 y0 x1 y1
        if {$layer eq "M2"} {
          lappend m2_windows [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
        }
      }
      incr pins
      if {$free < 2} {
        incr tight
        puts "Trunk: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has $free free M5 tracks in its window"
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set rect [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          lappend windows [lindex [trunk_window [list $rect] $size $limit $block $power] 0]
          incr pins
        }
      }
    }
  }
  puts "Trunk: [llength $trunk] nets, $pins pins, $tight windows with fewer than 2 free M5 tracks"

  # Blockages on M2 to M4 outside the windows, and on M7
  set die [$block getDieArea]
  set area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set rects [trunk_complement $area $windows]
  set strip_rects [trunk_complement $area [concat $windows $m2_windows]]
  set blockages {}
  foreach name {M2 M3 M4} {
    set layer [$tech findLayer $name]
    foreach rect [expr {$name eq "M4" ? $rects : $strip_rects}] {
      lappend blockages [odb::dbObstruction_create $block $layer {*}$rect]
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
