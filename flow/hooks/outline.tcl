# Outline from the synthesized netlist

source $::env(HOOKS_DIR)/scan_cells.tcl

# A frozen outline is typed into the config
if {[env_var_exists_and_non_empty CORE_AREA]} {
  puts "Outline: fixed by the config at $::env(CORE_AREA)"
  return
}

# Sum the cells with every flop as its scan twin, and the macros
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [scan_cells::area $master]}]
    continue
  }
  if {[scan_cells::is_flop [$master getName]]} {
    set master [$db findMaster [scan_cells::twin [$master getName]]]
  }
  set cell_area [expr {$cell_area + [scan_cells::area $master]}]
}

# Size a 3:2 outline around a core of the target utilization. The height is
# a whole number of row pairs, so the width stays a whole number of sites at
# exactly 3:2, and the utilization closest to the target is taken. The core
# sits the margin inside the outline on every side, so the utilization falls
# as the height grows: the search starts from one row pair and stops at the
# first height whose utilization is at or under the target, then keeps the
# nearer of that height and the one below it. (The first version searched a
# window of ten heights around a guess made without the margins, and so
# returned the top of its window, 52.51%, for the RTL of release 1.0.)
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set row_pair [expr {2.0 * [$site getHeight] / $dbu}]
set margin $::env(OUTLINE_MARGIN)
set used [expr {$cell_area + $macro_area}]
set target [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
proc outline_at {k} {
  upvar row_pair row_pair margin margin used used
  set height [expr {$k * $row_pair}]
  set width [expr {$height * $::env(OUTLINE_ASPECT)}]
  set core [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
  if {$width <= 2 * $margin || $height <= 2 * $margin} {
    return [list $width $height inf]
  }
  return [list $width $height [expr {$used / $core}]]
}
set k 1
while {[lindex [outline_at $k] 2] eq "inf" || [lindex [outline_at $k] 2] > $target} {
  incr k
  if {$k > 100000} {
    utl::error FLW 903 "Outline search found no height under [expr {100.0 * $target}]% utilization"
  }
}
set above [outline_at [expr {$k - 1}]]
set below [outline_at $k]
if {[lindex $above 2] ne "inf" &&
    abs([lindex $above 2] - $target) < abs([lindex $below 2] - $target)} {
  set best $above
  set best_pairs [expr {$k - 1}]
} else {
  set best $below
  set best_pairs $k
}
puts [format "Outline: search from 1 row pair: %d pairs gives %.2f%%, %d pairs %.2f%%; kept %d" \
  [expr {$k - 1}] [expr {100.0 * [lindex $above 2]}] $k [expr {100.0 * [lindex $below 2]}] $best_pairs]
lassign $best width height utilization
set sites [expr {($width - 2 * $margin) * $dbu / [$site getWidth]}]
if {abs($sites - round($sites)) > 1e-6} {
  utl::error FLW 902 "Core width [expr {$width - 2 * $margin}] um is not a whole number of sites"
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$width - $margin}] [expr {$height - $margin}]]
puts [format "Outline: cells %.1f um2 as scan flops, macros %.1f um2" $cell_area $macro_area]
puts [format "Outline: die %.3f x %.3f um, core %s, utilization %.2f%%" $width $height \
  $::env(CORE_AREA) [expr {100.0 * $utilization}]]
