# Layout picture data

# Read the Liberty, which the trunk search needs to tell buffers from loads
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(PICTURE_ODB)
source $::env(HOOKS_DIR)/clock_nets.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set units {u_ingress u_lookup u_select u_queue u_dispatch u_feedback u_csr u_ahb}
set output $::env(PICTURE_DATA)
set file [open $output w]

proc microns {values} {
  global dbu
  return [lmap value $values {format %.3f [expr {double($value) / $dbu}]}]
}

# Write the die
set die [$block getDieArea]
puts $file "die [microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]"

# Write the macros, and sort the cells by the unit that starts their name
set unit_of [dict create]
set renamed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {[$master isBlock]} {
    set box [$inst getBBox]
    puts $file "macro [$inst getName] [$master getName] [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
    continue
  }
  set unit [lindex [split [$inst getName] .] 0]
  if {$unit in $units} {
    dict set unit_of [$inst getName] $unit
  } else {
    lappend renamed $inst
  }
}

# Give each cell that synthesis renamed the unit that most of its
# neighbours have, over signal nets of up to 16 pins, in up to four rounds
set neighbours [dict create]
foreach inst $renamed {
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pins [$net getITerms]
    if {[llength $pins] > 16} continue
    foreach pin $pins {
      lappend names [[$pin getInst] getName]
    }
  }
  dict set neighbours [$inst getName] $names
}
for {set round 1} {$round <= 4} {incr round} {
  set found [dict create]
  dict for {name names} $neighbours {
    set votes [dict create]
    foreach neighbour $names {
      if {[dict exists $unit_of $neighbour]} {
        dict incr votes [dict get $unit_of $neighbour]
      }
    }
    if {[dict size $votes] == 0} continue
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $votes]
    dict set found $name [lindex $ranked 0]
  }
  if {[dict size $found] == 0} break
  dict for {name unit} $found {
    dict set unit_of $name $unit
    dict unset neighbours $name
  }
  puts "Layout picture: round $round gave [dict size $found] renamed cells a unit"
}

set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isBlock]} continue
  set unit other
  if {[dict exists $unit_of [$inst getName]]} {
    set unit [dict get $unit_of [$inst getName]]
  }
  dict incr counts $unit
  set box [$inst getBBox]
  puts $file "cell $unit [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
}

# Write the core_clk trunk wires on M5 and M6
set segments 0
set trunk [clock_trunk_nets core_clk]
foreach net $trunk {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {M5 M6}} continue
      puts $file "trunk $layer [microns [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]"
      incr segments
    }
  }
}
close $file

puts "Layout picture: [join [lmap {unit count} $counts {format "%s %d" $unit $count}] {, }] cells"
puts "Layout picture: [llength $trunk] core_clk trunk nets, $segments segments on M5 and M6"
puts "Layout picture: wrote $output"
