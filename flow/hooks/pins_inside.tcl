# Pins inside the outline and on their layer's tracks

# Move every block pin shape that reaches past the die edge back inside it,
# keeping its size. A pin half outside the die leaves the router no access
# to it on the clock's own layers.
#
# Then centre each signal pin shape on the nearest track of its layer across the
# layer's direction. The detailed router reaches a pin only along a track
# through its centre: core_clk, placed on a multiple of the M5 pitch and so
# 12 nm off the M5 tracks, was left open (DRT-0422) in the third routed run.
set block [ord::get_db_block]
set die [$block getDieArea]

# Nearest value of a sorted list of track coordinates
proc pins_nearest_track {tracks value} {
  set best ""
  foreach track $tracks {
    if {$best eq "" || abs($track - $value) < abs($best - $value)} {
      set best $track
    }
  }
  return $best
}

set moved 0
set snapped 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set shapes {}
    set outside 0
    set off_track 0
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set dx [expr {max(0, [$die xMin] - $x0) - max(0, $x1 - [$die xMax])}]
      set dy [expr {max(0, [$die yMin] - $y0) - max(0, $y1 - [$die yMax])}]
      if {$dx != 0 || $dy != 0} {
        set outside 1
      }
      set x0 [expr {$x0 + $dx}]
      set x1 [expr {$x1 + $dx}]
      set y0 [expr {$y0 + $dy}]
      set y1 [expr {$y1 + $dy}]
      set grid [$block findTrackGrid $layer]
      if {$grid eq "NULL"} {
        utl::error FLW 960 "Pins: no track grid on [$layer getName] for pin [$bterm getName]"
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        set shift 0
      } elseif {[$layer getDirection] eq "VERTICAL"} {
        set centre [expr {($x0 + $x1) / 2}]
        set track [pins_nearest_track [$grid getGridX] $centre]
        set shift [expr {$track - $centre}]
        set x0 [expr {$x0 + $shift}]
        set x1 [expr {$x1 + $shift}]
      } else {
        set centre [expr {($y0 + $y1) / 2}]
        set track [pins_nearest_track [$grid getGridY] $centre]
        set shift [expr {$track - $centre}]
        set y0 [expr {$y0 + $shift}]
        set y1 [expr {$y1 + $shift}]
      }
      if {$shift != 0} {
        set off_track 1
      }
      if {$x0 < [$die xMin] || $x1 > [$die xMax] || $y0 < [$die yMin] || $y1 > [$die yMax]} {
        utl::error FLW 961 "Pins: [$bterm getName] leaves the die when centred on a [$layer getName] track"
      }
      lappend shapes [list $layer $x0 $y0 $x1 $y1]
    }
    if {!$outside && !$off_track} continue
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus $status
    if {$outside} {
      puts "Pins: [$bterm getName] moved inside the die"
      incr moved
    }
    if {$off_track} {
      puts "Pins: [$bterm getName] centred on a track"
      incr snapped
    }
  }
}
puts "Pins: $moved pins moved inside the die, $snapped centred on a track"
