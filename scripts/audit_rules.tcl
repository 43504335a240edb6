# Product-rule audit

# Run the body again under catch, so that a Tcl error exits with 2 and not 1
if {![info exists guarded]} {
  set guarded 1
  if {[catch {source [info script]} message]} {
    puts "audit: cannot run: $message"
    puts $::errorInfo
    exit 2
  }
  exit 0
}

set trunk_layers {M5 M6}
set reserved_layer_name M7
set reserved_every 3
set reserved_phase 0
set pad_sites 1
set pad_min_signal_pins 5

# Load the via stack classifier
source [file join [file dirname [info script]] .. flow hooks via_stacks.tcl]

set show_limit 20

proc stop {message} {
  puts "audit: cannot run: $message"
  exit 2
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc require_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    stop "$what '$path' is missing"
  }
}

proc um {dbu} {
  return [expr {double($dbu) / $::dbu_per_um}]
}

proc rect_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
  return [expr {hypot($dx, $dy)}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Place a box of a master or via at a location and orientation
proc place_box {box origin orient} {
  lassign $box x0 y0 x1 y1
  lassign $origin ox oy
  switch -- $orient {
    R0 { return [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]] }
    MY { return [list [expr {$ox - $x1}] [expr {$oy + $y0}] [expr {$ox - $x0}] [expr {$oy + $y1}]] }
    MX { return [list [expr {$ox + $x0}] [expr {$oy - $y1}] [expr {$ox + $x1}] [expr {$oy - $y0}]] }
    R180 { return [list [expr {$ox - $x1}] [expr {$oy - $y1}] [expr {$ox - $x0}] [expr {$oy - $y0}]] }
    default { stop "orientation $orient of a shape on $::reserved_layer_name is not handled" }
  }
}

# Walk every shape of a routed net and pass each one to a callback
proc wire_shapes {net callback} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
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
        {*}$callback via $via [$shape getViaXY] 0
      } else {
        {*}$callback segment [[$shape getTechLayer] getName] [box_list $shape] [$shape getLength]
      }
    }
  }
}

# Load the database
set db_path [env_or AUDIT_DB ""]
require_file $db_path "database (AUDIT_DB)"
puts "audit: reading $db_path"
if {[string match *.def $db_path]} {
  set lefs [env_or AUDIT_LEFS ""]
  if {$lefs eq ""} {
    stop "a DEF input needs its LEF files in AUDIT_LEFS"
  }
  foreach lef $lefs {
    require_file $lef "LEF"
    read_lef $lef
  }
  read_def $db_path
} else {
  read_db $db_path
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$db_path holds no block"
}
set tech [ord::get_db_tech]
set dbu_per_um [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set violations [dict create]

# Reserved track positions
set reserved_layer [$tech findLayer $reserved_layer_name]
if {$reserved_layer eq "NULL"} {
  stop "the technology has no layer $reserved_layer_name"
}
set grid [$block findTrackGrid $reserved_layer]
if {$grid eq "NULL"} {
  stop "the database has no track grid on $reserved_layer_name"
}
set vertical [expr {[$reserved_layer getDirection] eq "VERTICAL"}]
if {$vertical} {
  set pattern_count [$grid getNumGridPatternsX]
  set tracks [$grid getGridX]
} else {
  set pattern_count [$grid getNumGridPatternsY]
  set tracks [$grid getGridY]
}
if {$pattern_count != 1 || [llength $tracks] < 2} {
  stop "$reserved_layer_name has $pattern_count track patterns across its direction, so its origin is ambiguous"
}
set track_origin [lindex $tracks 0]
set track_step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set track_count [llength $tracks]
set wire_half [expr {[$reserved_layer getWidth] / 2}]
set reserved_total 0
for {set index $reserved_phase} {$index < $track_count} {incr index $reserved_every} {
  incr reserved_total
}
puts [format "audit: %s tracks from %.3f um every %.3f um, %d of %d reserved" \
  $reserved_layer_name [um $track_origin] [um $track_step] $reserved_total $track_count]

set reserved_hits [list]
set reserved_shapes 0

# Check one shape against the reserved tracks, with the spacing its width needs
proc check_reserved {kind owner rect} {
  global track_origin track_step track_count wire_half reserved_layer vertical
  global reserved_every reserved_phase reserved_hits reserved_shapes
  incr reserved_shapes
  lassign $rect x0 y0 x1 y1
  if {!$vertical} {
    lassign [list $y0 $x0 $y1 $x1] x0 y0 x1 y1
  }
  set width [expr {$x1 - $x0}]
  set length [expr {$y1 - $y0}]
  set spacing [$reserved_layer getSpacing [expr {max($width, 2 * $wire_half)}] $length]
  set reach [expr {$wire_half + $spacing}]
  set first [expr {max(0, int(floor(double($x0 - $reach - $track_origin) / $track_step)))}]
  set last [expr {min($track_count - 1, int(ceil(double($x1 + $reach - $track_origin) / $track_step)))}]
  for {set index $first} {$index <= $last} {incr index} {
    if {($index - $reserved_phase) % $reserved_every != 0} {
      continue
    }
    set track [expr {$track_origin + $index * $track_step}]
    if {$x1 > $track - $reach && $x0 < $track + $reach} {
      lappend reserved_hits [list $kind $owner $index $rect]
    }
  }
}

proc check_via_reserved {kind owner via xy} {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq $::reserved_layer_name} {
      check_reserved $kind $owner [place_box [box_list $box] $xy R0]
    }
  }
}

# Abstract mode: only the pins and obstructions of a LEF abstract
set abstract [env_or AUDIT_ABSTRACT ""]
if {$abstract ne ""} {
  require_file $abstract "LEF abstract (AUDIT_ABSTRACT)"
  puts "audit: reading abstract $abstract"
  read_lef -library $abstract
  set master ""
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      if {[$candidate getName] eq [$block getName] && [$candidate isBlock]} {
        set master $candidate
      }
    }
  }
  if {$master eq ""} {
    stop "$abstract has no block macro named [$block getName]"
  }
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    stop [format "abstract is %.3f x %.3f um but the die is %.3f x %.3f um" \
      [um [$master getWidth]] [um [$master getHeight]] [um [$die dx]] [um [$die dy]]]
  }
  set origin [list [$die xMin] [$die yMin]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $reserved_layer_name} {
          check_reserved pin [$mterm getName] [place_box [box_list $box] $origin R0]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $reserved_layer_name} {
      check_reserved obstruction OBS [place_box [box_list $box] $origin R0]
    }
  }
  puts "audit: $reserved_shapes shapes of the abstract on $reserved_layer_name"
  foreach hit [lrange $reserved_hits 0 [expr {$show_limit - 1}]] {
    lassign $hit kind owner index rect
    puts [format "  %-12s %-30s track %d at %.3f um" $kind $owner $index [um [lindex $rect 0]]]
  }
  set count [llength $reserved_hits]
  if {$count > 0} {
    puts "audit: FAIL: $count shapes of the abstract on reserved $reserved_layer_name tracks"
    exit 1
  }
  puts "audit: PASS: the abstract keeps every reserved $reserved_layer_name track free"
  exit 0
}

# Read Liberty for the cell classes
set libs [env_or AUDIT_LIBS ""]
if {$libs eq ""} {
  stop "no Liberty files in AUDIT_LIBS"
}
suppress_message STA 1212
set flop_cells [dict create]
set gate_cells [dict create]
foreach lib $libs {
  require_file $lib "Liberty"
  read_liberty $lib
  if {[catch {exec zcat -f $lib | grep -E {^\s*(cell\s*\(|ff\s*\(|ff_bank\s*\(|clock_gating_integrated_cell)} } lines]} {
    stop "cannot scan $lib"
  }
  set cell ""
  foreach line [split $lines "\n"] {
    if {[regexp {cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {[regexp {^\s*ff(_bank)?\s*\(} $line]} {
      dict set flop_cells $cell 1
    } elseif {[regexp {clock_gating_integrated_cell} $line]} {
      dict set gate_cells $cell 1
    }
  }
}
puts "audit: [llength $libs] Liberty files, [dict size $flop_cells] flop cells, [dict size $gate_cells] clock-gate cells"

proc physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}}]
}

proc liberty_cell {master} {
  set cell [sta::find_liberty_cell [$master getName]]
  if {$cell eq "NULL" || $cell eq ""} {
    stop "no Liberty cell for master [$master getName]"
  }
  return $cell
}

# Padded masters from Liberty classes and LEF signal pins
set padded_masters [dict create]
set class_count [dict create flop 0 gate 0 pins 0]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock] || ![string match CORE* [$master getType]] || [physical_only $master]} {
      continue
    }
    set name [$master getName]
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    set reason ""
    if {[dict exists $flop_cells $name]} {
      set reason flop
    } elseif {[dict exists $gate_cells $name]} {
      set reason gate
    } elseif {$signal_pins >= $pad_min_signal_pins} {
      set reason pins
    }
    if {$reason ne ""} {
      dict set padded_masters $name $reason
      dict incr class_count $reason
    }
  }
}
puts [format "audit: padded masters: %d flops, %d clock gates, %d with %d or more signal pins" \
  [dict get $class_count flop] [dict get $class_count gate] [dict get $class_count pins] $pad_min_signal_pins]
if {[dict get $class_count flop] == 0} {
  stop "no flop master found, so the Liberty files do not describe this database"
}

# Rule 1: padding
set rows [$block getRows]
if {[llength $rows] == 0} {
  stop "the block has no rows"
}
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_ys [list]
foreach row $rows {
  lappend row_ys [lindex [$row getOrigin] 1]
}
set row_ys [lsort -integer -unique $row_ys]
set row_set [dict create]
foreach y $row_ys {
  dict set row_set $y [list]
}

set unplaced 0
set padded_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # Fill and decap go into the gaps after routing, so they are no neighbours
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  set padded [dict exists $padded_masters [$master getName]]
  if {$padded} {
    incr padded_count
  }
  set entry [list $x0 $x1 $padded [$inst getName]]
  if {$y1 - $y0 == $row_height && [dict exists $row_set $y0]} {
    dict lappend row_set $y0 $entry
  } else {
    foreach y $row_ys {
      if {$y < $y1 && $y + $row_height > $y0} {
        dict lappend row_set $y $entry
      }
    }
  }
}
if {$unplaced > 0} {
  stop "$unplaced instances are not placed"
}

set padding_hits [list]
dict for {y entries} $row_set {
  set entries [lsort -integer -index 0 $entries]
  for {set index 1} {$index < [llength $entries]} {incr index} {
    lassign [lindex $entries [expr {$index - 1}]] left_x0 left_x1 left_padded left_name
    lassign [lindex $entries $index] right_x0 right_x1 right_padded right_name
    set gap [expr {$right_x0 - $left_x1}]
    if {$gap >= $pad_sites * $site_width} {
      continue
    }
    if {$left_padded} {
      lappend padding_hits [list $left_name right $right_name $gap $y]
    }
    if {$right_padded} {
      lappend padding_hits [list $right_name left $left_name $gap $y]
    }
  }
}
puts "audit: padding: $padded_count padded instances in [llength $row_ys] rows, [llength $padding_hits] sides short of $pad_sites site"
foreach hit [lrange $padding_hits 0 [expr {$show_limit - 1}]] {
  lassign $hit name side neighbour gap y
  puts [format "  %s %s side: %s at %.3f um (row y %.3f um)" $name $side $neighbour [um $gap] [um $y]]
}
dict set violations padding [llength $padding_hits]

# Clock networks from each clock port
set clock_ports [env_or AUDIT_CLOCKS "core_clk fab_clk"]
set net_class [dict create]
set net_clock [dict create]
set other_sinks 0
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "clock port $port is missing or unconnected"
  }
  set queue [list [$bterm getNet]]
  set leaf_total 0
  set sink_total 0
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [$net getName]
    if {[dict exists $net_clock $name]} {
      continue
    }
    dict set net_clock $name $port
    set class trunk
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        set class leaf
        incr sink_total
        continue
      }
      set cell [liberty_cell $master]
      set port_name [[$iterm getMTerm] getName]
      set liberty_port [$cell find_liberty_port $port_name]
      set through 0
      if {[dict exists $gate_cells [$master getName]]} {
        if {[get_property $liberty_port is_clock]} {
          set through 1
        } else {
          incr other_sinks
        }
      } elseif {$liberty_port ne "NULL" && [get_property $liberty_port is_register_clock]} {
        set class leaf
        incr sink_total
      } elseif {[$cell is_buffer] || [$cell is_inverter]} {
        set through 1
      } else {
        incr other_sinks
      }
      if {$through} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    dict set net_class $name $class
    if {$class eq "leaf"} {
      incr leaf_total
    }
  }
  set trunk_total [expr {[dict size [dict filter $net_clock value $port]] - $leaf_total}]
  puts "audit: clock $port: $trunk_total trunk nets, $leaf_total leaf nets, $sink_total register and macro clock pins"
  if {$sink_total == 0} {
    stop "clock $port reaches no register or macro clock pin"
  }
}
if {$other_sinks > 0} {
  puts "audit: note: $other_sinks clock-net loads are neither clock pins nor buffers, and end the trace there"
}

# Rule 2: clock layers, and wire length by layer
set length_table [dict create]

proc collect_clock_length {net_name class kind layer_or_via where length} {
  global length_table net_clock
  if {$kind ne "segment"} {
    return
  }
  set clock [dict get $net_clock $net_name]
  dict set length_table $clock $class $layer_or_via \
    [expr {[expr {[dict exists $length_table $clock $class $layer_or_via] ? [dict get $length_table $clock $class $layer_or_via] : 0}] + $length}]
}

# Sort the trunk shapes off the trunk layers into via stacks and the rest
set layer_hits [list]
set landing_table [dict create]
set stack_via_table [dict create]
set stack_total 0
set trunk_names [dict keys [dict filter $net_class value trunk]]
puts "audit: sorting the shapes of [llength $trunk_names] trunk nets off [join $trunk_layers /] into via stacks to pins and others"
dict for {name class} $net_class {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    stop "clock net $name has no routed wire"
  }
  wire_shapes $net [list collect_clock_length $name $class]
  if {$class ne "trunk"} {
    continue
  }
  set sorted [via_stacks::classify $net $trunk_layers]
  foreach landing [dict get $sorted landings] {
    lassign $landing layer length
    dict lappend landing_table $layer $length
  }
  foreach via [dict get $sorted stack_vias] {
    dict incr stack_via_table [lindex $via 0]
  }
  incr stack_total [dict get $sorted stacks]
  foreach hit [dict get $sorted offending] {
    lappend layer_hits [list $name {*}$hit]
  }
}

# Report what the via stacks excuse
set landing_total 0
dict for {layer lengths} $landing_table {
  incr landing_total [llength $lengths]
}
set stack_via_total 0
dict for {via count} $stack_via_table {
  incr stack_via_total $count
}
puts "audit: via stacks to pins: $stack_total stacks, $stack_via_total vias, $landing_total landings"
foreach layer [lsort [dict keys $landing_table]] {
  set lengths [dict get $landing_table $layer]
  puts [format "  %-8s landings %d, longest %.3f um" $layer [llength $lengths] [um [tcl::mathfunc::max {*}$lengths]]]
}
foreach via [lsort [dict keys $stack_via_table]] {
  puts [format "  %-8s vias %d" $via [dict get $stack_via_table $via]]
}

# Report the violations by net and by layer
set layer_nets [lsort -unique [lmap hit $layer_hits {lindex $hit 0}]]
puts "audit: clock layers: [llength $layer_hits] trunk shapes off [join $trunk_layers /] outside via stacks, on [llength $layer_nets] nets"
foreach net_name [lrange $layer_nets 0 [expr {$show_limit - 1}]] {
  set summary [dict create]
  foreach hit $layer_hits {
    lassign $hit hit_net layer length
    if {$hit_net eq $net_name} {
      dict lappend summary $layer $length
    }
  }
  set parts [list]
  dict for {layer lengths} $summary {
    set total [tcl::mathop::+ {*}$lengths]
    if {$total > 0} {
      lappend parts [format "%s x%d %.3f um" $layer [llength $lengths] [um $total]]
    } else {
      lappend parts [format "%s x%d" $layer [llength $lengths]]
    }
  }
  puts "  $net_name: [join $parts {, }]"
}
set hit_layers [dict create]
foreach hit $layer_hits {
  lassign $hit net_name layer length
  dict lappend hit_layers $layer $length
}
if {[dict size $hit_layers] > 0} {
  puts "audit: clock-layer shapes by layer:"
  foreach layer [lsort [dict keys $hit_layers]] {
    set lengths [dict get $hit_layers $layer]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest > 0} {
      puts [format "  %-8s shapes %d, %.3f um, longest %.3f um" $layer [llength $lengths] \
        [um [tcl::mathop::+ {*}$lengths]] [um $longest]]
    } else {
      puts [format "  %-8s shapes %d" $layer [llength $lengths]]
    }
  }
}

# Where the router leaves the layers: each shape by the nearest pin of its net
set near_pin [dict create]
set near_length [dict create]
foreach hit $layer_hits {
  lassign $hit net_name layer length where
  set net [$block findNet $net_name]
  set best_gap ""
  set best "port"
  foreach iterm [$net getITerms] {
    set gap [rect_gap $where [box_list [$iterm getBBox]]]
    if {$best_gap eq "" || $gap < $best_gap} {
      set best_gap $gap
      set best "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    }
  }
  dict incr near_pin $best
  dict incr near_length $best $length
}
if {[dict size $near_pin] > 0} {
  puts "audit: clock-layer shapes by the nearest pin of their net:"
  foreach {pin count} [lsort -stride 2 -index 1 -integer -decreasing $near_pin] {
    puts [format "  %-32s %6d  %.3f um of wire" $pin $count [um [dict get $near_length $pin]]]
  }
}
dict set violations clock_layers [llength $layer_hits]

# Clock wire length table
set routing_layers [list]
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set used [expr {$name in $trunk_layers}]
  foreach port $clock_ports {
    foreach class {trunk leaf} {
      if {[dict exists $length_table $port $class $name]} {
        set used 1
      }
    }
  }
  if {$used} {
    lappend routing_layers $name
  }
}
puts "audit: clock wire length by layer (um)"
puts [format "  %-10s %-6s %s %9s" clock class [join [lmap layer $routing_layers {format %8s $layer}] ""] total]
foreach port $clock_ports {
  foreach class {trunk leaf} {
    set total 0.0
    set cells [list]
    foreach layer $routing_layers {
      set value 0.0
      if {[dict exists $length_table $port $class $layer]} {
        set value [um [dict get $length_table $port $class $layer]]
      }
      set total [expr {$total + $value}]
      lappend cells [format %8.1f $value]
    }
    puts [format "  %-10s %-6s %s %9.1f" $port $class [join $cells ""] $total]
  }
}

# Rule 3: reserved tracks, over every kind of shape
proc collect_reserved_shape {kind net_name kind_shape layer_or_via where length} {
  if {$kind_shape eq "segment"} {
    if {$layer_or_via eq $::reserved_layer_name} {
      check_reserved $kind $net_name $where
    }
  } else {
    if {[[$layer_or_via getBottomLayer] getName] eq $::reserved_layer_name || [[$layer_or_via getTopLayer] getName] eq $::reserved_layer_name} {
      check_via_reserved $kind $net_name $layer_or_via $where
    }
  }
}

foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          check_via_reserved power [$net getName] $via [$sbox getViaXY]
        } elseif {[[$sbox getTechLayer] getName] eq $reserved_layer_name} {
          check_reserved power [$net getName] [box_list $sbox]
        }
      }
    }
  }
  wire_shapes $net [list collect_reserved_shape wire [$net getName]]
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $reserved_layer_name} {
        check_reserved pin [$bterm getName] [box_list $box]
      }
    }
  }
}

# A blockage that lies within a reserved track's own wire keeps the router off
# the track and draws nothing, so it is counted apart. It must not reach the
# abstract, where the chip router would see it as an obstruction.
set reservation_blockages 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $reserved_layer_name} {
    continue
  }
  lassign [box_list $box] x0 y0 x1 y1
  if {!$vertical} {
    lassign [list $y0 $y1] x0 x1
  }
  set index [expr {int(round((($x0 + $x1) / 2.0 - $track_origin) / double($track_step)))}]
  set track [expr {$track_origin + $index * $track_step}]
  if {($index - $reserved_phase) % $reserved_every == 0 && $x0 >= $track - $wire_half && $x1 <= $track + $wire_half} {
    incr reservation_blockages
    continue
  }
  check_reserved obstruction blockage [box_list $box]
}
puts "audit: $reservation_blockages routing blockages on reserved $reserved_layer_name tracks, counted apart"
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] eq $reserved_layer_name} {
    check_reserved fill fill [box_list [$fill getRect]]
  }
}

# Masters that draw on the reserved layer
set drawing_masters [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set boxes [list]
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $reserved_layer_name} {
        lappend boxes [box_list $box]
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $reserved_layer_name} {
            lappend boxes [box_list $box]
          }
        }
      }
    }
    if {[llength $boxes] > 0} {
      dict set drawing_masters [$master getName] $boxes
    }
  }
}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $drawing_masters $name]} {
    continue
  }
  foreach box [dict get $drawing_masters $name] {
    check_reserved instance [$inst getName] [place_box $box [$inst getOrigin] [$inst getOrient]]
  }
}

puts "audit: $reserved_layer_name reservation: $reserved_shapes shapes on $reserved_layer_name, [llength $reserved_hits] on or too close to a reserved track"
set kinds [dict create]
foreach hit $reserved_hits {
  dict incr kinds [lindex $hit 0]
}
dict for {kind count} $kinds {
  puts "  $kind: $count"
}
foreach hit [lrange $reserved_hits 0 [expr {$show_limit - 1}]] {
  lassign $hit kind owner index rect
  puts [format "  %-12s %-30s track %d, shape at %.3f %.3f um" $kind $owner $index [um [lindex $rect 0]] [um [lindex $rect 1]]]
}
dict set violations m7_reservation [llength $reserved_hits]

# Verdict
set total 0
set summary [list]
dict for {rule count} $violations {
  incr total $count
  lappend summary "$rule $count"
}
if {$total > 0} {
  puts "audit: FAIL: [join $summary {, }]"
  exit 1
}
puts "audit: PASS: [join $summary {, }]"
exit 0
