# Via stacks to pins

namespace eval via_stacks {}

# Return the pitch of a layer across its own tracks
proc via_stacks::pitch {layer} {
  if {[$layer hasXYPitch]} {
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set value [$layer getPitchY]
    } else {
      set value [$layer getPitchX]
    }
  } else {
    set value [$layer getPitch]
  }
  if {$value <= 0} {
    error "layer [$layer getName] has no pitch"
  }
  return $value
}

# Test whether two boxes touch or overlap
proc via_stacks::touch {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# Test whether two boxes share some area
proc via_stacks::overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Return the bounding box of two boxes, either of which may be empty
proc via_stacks::merge {a b} {
  if {$a eq ""} {
    return $b
  }
  if {$b eq ""} {
    return $a
  }
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
}

# Place the shapes of an instance pin on routing layers, as {layer box}.
# The terminal's bounding box spans every layer of the pin, so the stack test
# needs the master's shapes.
proc via_stacks::iterm_shapes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set bbox [$inst getBBox]
  set llx [$bbox xMin]
  set lly [$bbox yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      switch -- $orient {
        R0 { set rect [list [expr {$llx + $x0}] [expr {$lly + $y0}] [expr {$llx + $x1}] [expr {$lly + $y1}]] }
        MX { set rect [list [expr {$llx + $x0}] [expr {$lly + $height - $y1}] [expr {$llx + $x1}] [expr {$lly + $height - $y0}]] }
        MY { set rect [list [expr {$llx + $width - $x1}] [expr {$lly + $y0}] [expr {$llx + $width - $x0}] [expr {$lly + $y1}]] }
        R180 { set rect [list [expr {$llx + $width - $x1}] [expr {$lly + $height - $y1}] [expr {$llx + $width - $x0}] [expr {$lly + $height - $y0}]] }
        default { error "orientation $orient of [$inst getName] is not handled" }
      }
      lappend shapes [list [$layer getName] $rect]
    }
  }
  return $shapes
}

# Collect the pin shapes of a net's instance terminals and ports
proc via_stacks::pin_shapes {net} {
  set shapes {}
  foreach iterm [$net getITerms] {
    lappend shapes {*}[iterm_shapes $iterm]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        lappend shapes [list [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  return $shapes
}

# Read the router's patch rectangles of a wire, as {layer box}.
# The path iterator skips them, and the decoder gives their layer but not
# their offsets from Tcl. So the offsets and the point come from the raw
# encoding, and each is paired in order with the decoder's layer.
proc via_stacks::patch_rects {wire} {
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_RECT} {
      lappend layers [[$decoder getLayer] getName]
    }
  }

  # Find the rectangle opcodes, 14 under the five-bit mask of dbWireOpcode.h
  set rects {}
  set size [$wire length]
  for {set index 0} {$index < $size} {incr index} {
    if {([$wire getOpcode $index] & 0x1F) != 14} {
      continue
    }
    if {$index + 3 >= $size} {
      error "wire of net [[$wire getNet] getName] ends inside a patch rectangle"
    }
    lassign [$wire getCoord $index] x y
    set box [list [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
      [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}]]
    lassign $box x0 y0 x1 y1
    lappend rects [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
    incr index 3
  }
  if {[llength $rects] != [llength $layers]} {
    error "net [[$wire getNet] getName] has [llength $rects] patch rectangles in its encoding but [llength $layers] from the decoder"
  }
  set result {}
  foreach layer $layers rect $rects {
    lappend result [list $layer $rect]
  }
  return $result
}

# Return a via's enclosure on one layer, placed at its location
proc via_stacks::enclosure {via layer x y} {
  set box ""
  foreach via_box [$via getBoxes] {
    set box_layer [$via_box getTechLayer]
    if {$box_layer eq "NULL" || [$box_layer getName] ne $layer} {
      continue
    }
    set box [merge $box [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
      [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]]
  }
  if {$box eq ""} {
    error "via [$via getName] has no shape on $layer"
  }
  return $box
}

# Find the landing between two vias on their common layer: the wire shapes
# that join their enclosures, and the patches beside them, within the bound.
# Return {length box shape_indices}, or an empty list where there is none.
proc via_stacks::landing {lower upper segments pitch} {
  set layer [lindex $lower 2]
  lassign [lrange $lower 3 4] lower_x lower_y
  set lower_box [lindex $lower 6]
  lassign [lrange $upper 3 4] upper_x upper_y
  set upper_box [lindex $upper 5]
  set dx [expr {abs($upper_x - $lower_x)}]
  set dy [expr {abs($upper_y - $lower_y)}]
  set same_point [expr {$dx == 0 && $dy == 0}]
  if {!$same_point && hypot($dx, $dy) >= $pitch} {
    return {}
  }
  lassign $lower_box ax0 ay0 ax1 ay1
  lassign $upper_box bx0 by0 bx1 by1
  set bound_x [expr {$dx + ($ax1 - $ax0) + ($bx1 - $bx0)}]
  set bound_y [expr {$dy + ($ay1 - $ay0) + ($by1 - $by0)}]

  # Take the wires that touch both enclosures
  set union ""
  set members {}
  set index -1
  foreach segment $segments {
    incr index
    lassign $segment segment_layer length box kind
    if {$segment_layer ne $layer || $kind ne "wire"} {
      continue
    }
    if {![touch $box $lower_box] || ![touch $box $upper_box]} {
      continue
    }
    set trial [merge $union $box]
    lassign $trial x0 y0 x1 y1
    if {$x1 - $x0 <= $bound_x && $y1 - $y0 <= $bound_y} {
      set union $trial
      lappend members $index
    }
  }
  if {!$same_point && $members eq ""} {
    return {}
  }

  # Add the patches at the enclosures or the wires
  set index -1
  foreach segment $segments {
    incr index
    lassign $segment segment_layer length box kind
    if {$segment_layer ne $layer || $kind ne "patch"} {
      continue
    }
    set near [expr {[touch $box $lower_box] || [touch $box $upper_box]}]
    if {!$near && $union ne "" && [touch $box $union]} {
      set near 1
    }
    if {!$near} {
      continue
    }
    set trial [merge $union $box]
    lassign $trial x0 y0 x1 y1
    if {$x1 - $x0 <= $bound_x && $y1 - $y0 <= $bound_y} {
      set union $trial
      lappend members $index
    }
  }

  # Measure along the line between the centres
  set length 0
  if {$union ne ""} {
    lassign $union x0 y0 x1 y1
    if {$same_point} {
      set length [expr {max($x1 - $x0, $y1 - $y0)}]
    } elseif {$dx >= $dy} {
      set length [expr {$x1 - $x0}]
    } else {
      set length [expr {$y1 - $y0}]
    }
  }
  return [list $length $union $members]
}

# Sort the shapes of a trunk net off the trunk layers. A via stack climbs
# from a pin shape of the net on its lowest via's bottom layer to the lowest
# trunk layer. Two vias of a stack meet at one point, or less than one pitch
# of their common layer apart with a landing no longer than that offset and
# their two enclosures.
#
# Return a dict in database units: landings, stack_vias and offending, each a
# list of {layer_or_via length box}, and stacks, the count of stacks.
proc via_stacks::classify {net trunk_layers} {
  set tech [[$net getBlock] getTech]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "net [$net getName] has no routed wire"
  }

  # Find the lowest trunk layer, which every stack must reach
  set top_level ""
  foreach name $trunk_layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "the technology has no layer $name"
    }
    if {$top_level eq "" || [$layer getRoutingLevel] < $top_level} {
      set top_level [$layer getRoutingLevel]
      set top_name $name
    }
  }

  # Read the wires and vias
  set segments {}
  set vias {}
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        lappend vias [list [$via getName] $bottom $top $x $y \
          [enclosure $via $bottom $x $y] [enclosure $via $top $x $y] $box \
          [[$via getTopLayer] getRoutingLevel]]
      } else {
        lappend segments [list [[$shape getTechLayer] getName] [$shape getLength] $box wire]
      }
    }
  }
  foreach patch [patch_rects $wire] {
    lassign $patch layer box
    lassign $box x0 y0 x1 y1
    lappend segments [list $layer [expr {max($x1 - $x0, $y1 - $y0)}] $box patch]
  }

  # Keep the vias that can be part of a stack
  set offending {}
  set candidates {}
  foreach via $vias {
    lassign $via name bottom top x y bottom_box top_box bbox level
    if {$bottom in $trunk_layers && $top in $trunk_layers} {
      continue
    }
    if {$level > $top_level} {
      lappend offending [list $name 0 $bbox]
    } else {
      lappend candidates $via
    }
  }

  # Join the vias that meet on a layer below the trunk
  set count [llength $candidates]
  set up [dict create]
  set down [dict create]
  set edges {}
  for {set i 0} {$i < $count} {incr i} {
    set lower [lindex $candidates $i]
    set layer [lindex $lower 2]
    if {$layer in $trunk_layers} {
      continue
    }
    set pitch [pitch [$tech findLayer $layer]]
    for {set j 0} {$j < $count} {incr j} {
      set upper [lindex $candidates $j]
      if {$i == $j || [lindex $upper 1] ne $layer} {
        continue
      }
      set found [landing $lower $upper $segments $pitch]
      if {$found eq ""} {
        continue
      }
      dict lappend up $i $j
      dict lappend down $j $i
      lappend edges [list $i $j $layer {*}$found]
    }
  }

  # Climb from the vias on pin shapes
  set pins [pin_shapes $net]
  set grounded [dict create]
  set starts [dict create]
  set queue {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $candidates $i] name bottom top x y bottom_box
    foreach pin $pins {
      lassign $pin pin_layer pin_box
      if {$pin_layer eq $bottom && [overlap $pin_box $bottom_box]} {
        dict set grounded $i 1
        dict set starts $i 1
        lappend queue $i
        break
      }
    }
  }
  while {[llength $queue] > 0} {
    set i [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {![dict exists $up $i]} {
      continue
    }
    foreach j [dict get $up $i] {
      if {![dict exists $grounded $j]} {
        dict set grounded $j 1
        lappend queue $j
      }
    }
  }

  # Descend from the vias that reach the trunk
  set topped [dict create]
  set queue {}
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $candidates $i 2] eq $top_name} {
      dict set topped $i 1
      lappend queue $i
    }
  }
  while {[llength $queue] > 0} {
    set i [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {![dict exists $down $i]} {
      continue
    }
    foreach j [dict get $down $i] {
      if {![dict exists $topped $j]} {
        dict set topped $j 1
        lappend queue $j
      }
    }
  }

  # Excuse the vias on both paths and the landings between them
  set stack_vias {}
  set excused [dict create]
  set stacks 0
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $candidates $i] name bottom top x y bottom_box top_box bbox
    if {[dict exists $grounded $i] && [dict exists $topped $i]} {
      dict set excused $i 1
      lappend stack_vias [list $name 0 $bbox]
      incr stacks [dict exists $starts $i]
    } else {
      lappend offending [list $name 0 $bbox]
    }
  }
  set landings {}
  set landing_shapes [dict create]
  foreach edge $edges {
    lassign $edge i j layer length box members
    if {![dict exists $excused $i] || ![dict exists $excused $j] || $members eq ""} {
      continue
    }
    lappend landings [list $layer $length $box]
    foreach member $members {
      dict set landing_shapes $member 1
    }
  }

  # List the other wires off the trunk layers
  set index -1
  foreach segment $segments {
    incr index
    lassign $segment layer length box kind
    if {$layer in $trunk_layers || [dict exists $landing_shapes $index]} {
      continue
    }
    lappend offending [list $layer $length $box]
  }
  return [dict create landings $landings stack_vias $stack_vias offending $offending stacks $stacks]
}
