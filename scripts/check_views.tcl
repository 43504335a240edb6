# LEF abstract against the netlist and the die

# Run the body again under catch, so that a Tcl error exits with 2 and not 1
if {![info exists guarded]} {
  set guarded 1
  if {[catch {source [info script]} message]} {
    puts "check_views: cannot run: $message"
    exit 2
  }
  exit [expr {[llength $failures] > 0}]
}

proc stop {message} {
  puts "check_views: cannot run: $message"
  exit 2
}

proc require_file {name} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    stop "$name does not name a readable file"
  }
  return $::env($name)
}

set failures {}
proc judge {item ok detail} {
  global failures
  if {$ok} {
    puts "check_views: $item PASS $detail"
  } else {
    puts "check_views: $item FAIL $detail"
    lappend failures $item
  }
}

proc listed {label names} {
  if {[llength $names] == 0} {
    return ""
  }
  return "; $label [llength $names]: [lrange $names 0 9]"
}

set top hwamei_voq
if {[info exists ::env(VIEWS_TOP)] && $::env(VIEWS_TOP) ne ""} {
  set top $::env(VIEWS_TOP)
}
set abstract [require_file VIEWS_ABSTRACT]
set netlist [require_file VIEWS_NETLIST]
set def [require_file VIEWS_DEF]
set tech_lef [require_file VIEWS_TECH_LEF]
set lefs {}
if {[info exists ::env(VIEWS_LEFS)]} {
  set lefs $::env(VIEWS_LEFS)
}

# Expect each port group on the edge that the interface specification
# gives it, and every other signal pin on the south edge
set pin_edges {
  desc_* west
  disp_* east
  crd_return* east
  ack_* north
}

# Read the die from the header of the final DEF
set file [open $def]
set units ""
set die ""
while {[gets $file line] >= 0} {
  regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units
  if {[regexp {^\s*DIEAREA\s+(.*);} $line -> points]} {
    set die [regexp -all -inline {\-?\d+} $points]
    break
  }
}
close $file
if {$units eq "" || [llength $die] < 4} {
  stop "no UNITS or DIEAREA in $def"
}
set xs {}
set ys {}
foreach {x y} $die {
  lappend xs [expr {double($x) / $units}]
  lappend ys [expr {double($y) / $units}]
}
set die_width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
set die_height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

# Read the abstract with the kit's technology LEF, and the cells that the
# netlist needs
puts "check_views: reading $abstract with $tech_lef"
read_lef $tech_lef
foreach lef $lefs {
  if {![file readable $lef]} {
    stop "LEF '$lef' is missing"
  }
  read_lef $lef
}
read_lef $abstract
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $top]
  if {$found ne "NULL" && $found ne ""} {
    set master $found
  }
}
if {$master eq ""} {
  stop "$abstract has no macro $top"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set half_unit [expr {0.5 / $units}]
judge size [expr {[$master getType] eq "BLOCK" && abs($width - $die_width) < $half_unit
  && abs($height - $die_height) < $half_unit}] \
  [format "%s %s %.3f x %.3f um, die %.3f x %.3f um" [$master getType] $top $width $height \
    $die_width $die_height]

# Read the netlist's ports
puts "check_views: reading $netlist"
suppress_message ORD 2011
read_verilog $netlist
link_design $top
set ports [dict create]
foreach port [[ord::get_db_block] getBTerms] {
  dict set ports [$port getName] [$port getIoType]
}

# Match the signal pins to the ports, and find each pin's edge
set pins [dict create]
set supplies {}
set supply_types {}
set off_edge {}
set edge_counts [dict create]
foreach pin [$master getMTerms] {
  set name [$pin getName]
  if {[$pin getSigType] in {POWER GROUND}} {
    set layers {}
    foreach shape [$pin getMPins] {
      foreach box [$shape getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    lappend supplies "$name:[join [lsort -unique $layers] /]"
    lappend supply_types [$pin getSigType]
    continue
  }
  dict set pins $name [$pin getIoType]
  set expected south
  foreach {pattern edge} $pin_edges {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  set edges {}
  foreach shape [$pin getMPins] {
    foreach box [$shape getGeometry] {
      if {[$box xMin] <= 0} { lappend edges west }
      if {[$box xMax] >= [$master getWidth]} { lappend edges east }
      if {[$box yMin] <= 0} { lappend edges south }
      if {[$box yMax] >= [$master getHeight]} { lappend edges north }
    }
  }
  set edges [lsort -unique $edges]
  if {$edges ne [list $expected]} {
    lappend off_edge "$name:[expr {[llength $edges] ? [join $edges /] : {inside}}]"
  }
  dict incr edge_counts $expected
}
set missing {}
set wrong_direction {}
dict for {name direction} $ports {
  if {![dict exists $pins $name]} {
    lappend missing $name
  } elseif {[dict get $pins $name] ne $direction} {
    lappend wrong_direction "$name:[dict get $pins $name]"
  }
}
set extra {}
dict for {name direction} $pins {
  if {![dict exists $ports $name]} {
    lappend extra $name
  }
}
judge pins [expr {[llength $missing] + [llength $extra] + [llength $wrong_direction] == 0}] \
  "[dict size $pins] signal pins for [dict size $ports] netlist ports[listed missing $missing][listed extra $extra][listed {other direction} $wrong_direction]"
judge edges [expr {[llength $off_edge] == 0}] \
  "[join [lmap {edge count} $edge_counts {format "%s %d" $edge $count}] {, }][listed {off their edge} $off_edge]"

# Require supply pins on M9, where the chip's grid meets them
set ok [expr {"POWER" in $supply_types && "GROUND" in $supply_types}]
foreach supply $supplies {
  if {"M9" ni [split [lindex [split $supply :] 1] /]} {
    set ok 0
  }
}
judge supplies $ok [join $supplies {, }]

if {[llength $failures] > 0} {
  puts "check_views: FAIL: $failures"
} else {
  puts "check_views: PASS"
}
