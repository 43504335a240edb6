# Floorplan and scan check

# Run the body under catch, so that a check that can't run fails with 2
if {![info exists guarded]} {
  set guarded 1
  if {[catch {source [info script]} message]} {
    puts "floorplan check: cannot run: $message"
    puts "floorplan check: FAIL"
    exit 2
  }
  exit [expr {$failures > 0}]
}

source $::env(HOOKS_DIR)/scan_cells.tcl

set failures 0
proc judge {item ok detail} {
  global failures
  if {$ok} {
    puts "floorplan check: $item PASS $detail"
  } else {
    puts "floorplan check: $item FAIL $detail"
    incr failures
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Targets of the floorplan
set target_utilization 52.0
# A speed grade keeps the frozen outline and reports its utilization
# (FLOORPLAN_UTIL_TOLERANCE empty) instead of holding it to the band
set utilization_tolerance 1.0
if {[info exists ::env(FLOORPLAN_UTIL_TOLERANCE)]} {
  set utilization_tolerance $::env(FLOORPLAN_UTIL_TOLERANCE)
}
set target_aspect 1.5
set min_edge_gap 14.0
set min_layer M2
set max_layer M7
set chain_count 16
set chain_limit 800
set fab_chain 15
array set pin_edge {
  desc_* west
  disp_* east
  crd_return* east
  ack_* north
}

foreach name {CHECK_ODB CHECK_SDC CHECK_FLOORPLAN_ODB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "$name is not set or names no file"
  }
}

# Utilization of the scan-inserted netlist, before any buffer is added
puts "floorplan check: reading $::env(CHECK_FLOORPLAN_ODB)"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN_ODB)
set floorplan [[$floorplan_db getChip] getBlock]
set dbu [$floorplan getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set plain_flops 0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFF* [$master getName]]} {
      incr plain_flops
    }
  }
}
set core [$floorplan getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization_detail [format "%.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
  $utilization $cell_area $macro_area $core_area]
if {$utilization_tolerance eq ""} {
  puts "floorplan check: utilization REPORT $utilization_detail, not held to the band"
} else {
  judge utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    $utilization_detail
}
judge scan_swap [expr {$plain_flops == 0}] "$plain_flops flops without scan"

# One clock gate for each VOQ of the level (FLOORPLAN_VOQS, 8 VCs by NUM_TC
# classes), so that a build synthesized for another class count fails here
if {![info exists ::env(FLOORPLAN_VOQS)] || ![string is integer -strict $::env(FLOORPLAN_VOQS)]} {
  error "FLOORPLAN_VOQS is not set to the level's VOQ count"
}
set voq_gates {}
foreach inst [$floorplan getInsts] {
  if {[regexp {^u_queue[./]g_voq\\?\[([0-9]+)\\?\][./]u_cg_voq[./]u_icg$} [$inst getName] -> index]} {
    lappend voq_gates $index
  }
}
set voq_gates [lsort -integer -unique $voq_gates]
set expected_gates {}
for {set q 0} {$q < $::env(FLOORPLAN_VOQS)} {incr q} {
  lappend expected_gates $q
}
judge voq_clock_gates [expr {$voq_gates eq $expected_gates}] \
  "[llength $voq_gates] VOQ clock gates, $::env(FLOORPLAN_VOQS) VOQs in the level's settings"
odb::dbDatabase_destroy $floorplan_db

# Placed design
puts "floorplan check: reading $::env(CHECK_ODB)"
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

# Outline
set aspect [expr {double([$die dx]) / [$die dy]}]
judge outline [expr {abs($aspect - $target_aspect) < 0.001}] \
  [format "%.3f x %.3f um, %.4f:1" [microns [$die dx]] [microns [$die dy]] $aspect]

# Macros: R0 or MY, flush with the core edge or 14 um from it, and no
# standard cell inside their halo
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  judge "orientation $name" [expr {[$inst getOrient] in {R0 MY}}] [$inst getOrient]
  set box [$inst getBBox]
  set gaps [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
    [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]]
  set ok 1
  foreach gap $gaps {
    if {$gap >= $row_height && [microns $gap] < $min_edge_gap} {
      set ok 0
    }
  }
  judge "edge_gap $name" $ok "west, east, south, north [lmap gap $gaps {format %.3f [microns $gap]}] um"
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr intruders
    }
  }
}
judge keep_out [expr {$intruders == 0}] "$intruders cells inside a macro halo"

# Pins on their edges and on the signal layers
set tech [ord::get_db_tech]
set lowest [[$tech findLayer $min_layer] getRoutingLevel]
set highest [[$tech findLayer $max_layer] getRoutingLevel]
set misplaced {}
set bad_layers {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  set expected south
  foreach {pattern edge} [array get pin_edge] {
    if {[string match $pattern $name]} {
      set expected $edge
    }
  }
  set pins [$port getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name:unplaced"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set edge ""
      if {[$box xMin] <= [$die xMin]} { set edge west }
      if {[$box xMax] >= [$die xMax]} { set edge east }
      if {[$box yMin] <= [$die yMin]} { set edge south }
      if {[$box yMax] >= [$die yMax]} { set edge north }
      if {$edge ne $expected} {
        lappend misplaced "$name:$edge"
      }
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $lowest || $level > $highest} {
        lappend bad_layers "$name:[[$box getTechLayer] getName]"
      }
    }
  }
}
judge pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] off their edge [lrange $misplaced 0 9]"
judge pin_layers [expr {[llength $bad_layers] == 0}] "[llength $bad_layers] outside $min_layer-$max_layer [lrange $bad_layers 0 9]"

# Routing layers of the flow
judge routing_layers [expr {$::env(MIN_ROUTING_LAYER) eq $min_layer && $::env(MAX_ROUTING_LAYER) eq $max_layer}] \
  "$::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"

# M7 reservation: an obstruction on every third track from the origin, and
# no shape of the block on those tracks
set m7 [$tech findLayer M7]
set half [expr {[$m7 getWidth] / 2}]
set tracks [[$block findTrackGrid $m7] getGridX]
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
set reserved {}
set index 0
set missing 0
foreach x $tracks {
  if {$index % 3 == 0} {
    lappend reserved $x
    if {![dict exists $blocked $x]} {
      incr missing
    }
  }
  incr index
}
judge m7_blockages [expr {$missing == 0 && [llength $reserved] > 0}] \
  "[llength $reserved] reserved tracks, $missing without a blockage"

proc on_reserved {x_min x_max} {
  upvar reserved reserved half half
  foreach x $reserved {
    if {$x_min < $x + $half && $x - $half < $x_max} {
      return 1
    }
  }
  return 0
}
set m7_shapes 0
set m7_hits 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        if {[$box getTechLayer] ne $m7} continue
        incr m7_shapes
        incr m7_hits [on_reserved [$box xMin] [$box xMax]]
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set x [lindex [$box getViaXY] 0]
      foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] ne $m7} continue
        incr m7_shapes
        incr m7_hits [on_reserved [expr {$x + [$shape xMin]}] [expr {$x + [$shape xMax]}]]
      }
    }
  }
}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] ne $m7} continue
      incr m7_shapes
      if {[on_reserved [$box xMin] [$box xMax]]} {
        incr m7_hits
      }
    }
  }
}
judge m7_reservation [expr {$m7_hits == 0}] "$m7_hits of $m7_shapes M7 shapes on reserved tracks"

# Padding: no cell in the site beside a flop, a clock gate or a cell with
# five or more signal pins. The masters are found here from the timing arcs
# and pins, apart from the hook's own Liberty reading.
proc padded {master} {
  global padded_cache
  set name [$master getName]
  if {[info exists padded_cache($name)]} {
    return $padded_cache($name)
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  set roles {}
  foreach cell [get_lib_cells -quiet */$name] {
    foreach arcs [$cell timing_arc_sets] {
      lappend roles [$arcs role]
    }
  }
  set flop [expr {"Reg Clk to Q" in $roles}]
  set gate [expr {"setup" in $roles && !$flop && "Latch En to Q" ni $roles}]
  set padded_cache($name) [expr {$flop || $gate || $signals >= 5}]
  return $padded_cache($name)
}
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set crowded 0
set padded_count 0
set legal 1
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set i 0} {$i < [llength $cells] - 1} {incr i} {
    lassign [lindex $cells $i] left_min left_max left
    lassign [lindex $cells [expr {$i + 1}]] right_min right_max right
    if {$right_min < $left_max} {
      set legal 0
    }
    if {([padded [$left getMaster]] || [padded [$right getMaster]]) && $right_min - $left_max < $site} {
      incr crowded
    }
  }
  foreach cell $cells {
    incr padded_count [padded [[lindex $cell 2] getMaster]]
  }
}
if {$legal} {
  judge padding [expr {$crowded == 0}] "$crowded padded cells with a neighbour closer than one site, $padded_count padded cells"
} else {
  judge padding 0 "cells overlap, so the placement is not legal and padding can't be judged"
}

# Scan chains, traced from each scan_in through buffers to scan_out
proc buffer_like {inst} {
  set name [[$inst getMaster] getName]
  foreach cell [get_lib_cells -quiet */$name] {
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      return 1
    }
  }
  return 0
}
# Ports and cell inputs that a net reaches through buffers and inverters
proc reach {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach port [$current getBTerms] {
      lappend found $port
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![buffer_like $inst]} {
        lappend found $iterm
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
set clock_of {}
foreach clock {core_clk fab_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set clock_of [sta::sta_to_db_inst $cell] $clock
  }
}
set chained 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set expected_clock [expr {$chain == $fab_chain ? "fab_clk" : "core_clk"}]
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$port_in getNet]
  set length 0
  set problem ""
  set last ""
  while {$problem eq ""} {
    if {$net eq "NULL"} {
      set problem "breaks after $length flops"
      break
    }
    set found [reach $net]
    set inputs {}
    foreach item [lsearch -all -inline -not $found *dbBTerm*] {
      if {[[$item getMTerm] getName] eq "SI" && [scan_cells::is_scan [[[$item getInst] getMaster] getName]]} {
        lappend inputs $item
      }
    }
    if {$port_out in $found && [llength $inputs] == 0} {
      break
    }
    if {[llength $inputs] != 1} {
      set problem "branches to [llength $inputs] scan inputs after $length flops"
      break
    }
    set flop [[lindex $inputs 0] getInst]
    if {![dict exists $clock_of $flop] || [dict get $clock_of $flop] ne $expected_clock} {
      set problem "[$flop getName] is not on $expected_clock"
      break
    }
    incr length
    if {$length > $chain_limit + 1} {
      set problem "runs past $chain_limit flops"
      break
    }
    set last $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {$problem eq "" && $last ne "" && [scan_cells::is_sync_first_stage $last]} {
    set problem "ends on the synchronizer stage [$last getName]"
  }
  if {$problem eq "" && $length > $chain_limit} {
    set problem "has $length flops"
  }
  incr chained $length
  lappend lengths $length
  judge "scan_chain $chain" [expr {$problem eq "" && $length > 0}] "$length flops on $expected_clock $problem"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[scan_cells::is_scan [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
judge scan_coverage [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the chains, longest [tcl::mathfunc::max {*}$lengths]"

# Scan enable on every scan flop and clock gate, through buffers only
set enabled {}
foreach item [reach [[$block findBTerm scan_en] getNet]] {
  dict set enabled $item 1
}
set unreached 0
set enables 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![scan_cells::is_scan $master] && ![string match ICG* $master]} continue
  incr enables
  if {![dict exists $enabled [$inst findITerm SE]]} {
    incr unreached
  }
}
judge scan_enable [expr {$unreached == 0}] "$unreached of $enables scan and test enables not driven by scan_en"

if {$failures} {
  puts "floorplan check: FAIL ($failures items)"
} else {
  puts "floorplan check: PASS"
}
