# Pins inside the outline

# Move every block pin shape that reaches past the die edge back inside it,
# keeping its size. A pin half outside the die leaves the router no access
# to it on the clock's own layers.
set block [ord::get_db_block]
set die [$block getDieArea]
set moved 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set shapes {}
    set outside 0
    foreach box [$bpin getBoxes] {
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set dx [expr {max(0, [$die xMin] - $x0) - max(0, $x1 - [$die xMax])}]
      set dy [expr {max(0, [$die yMin] - $y0) - max(0, $y1 - [$die yMax])}]
      if {$dx != 0 || $dy != 0} {
        set outside 1
      }
      lappend shapes [list [$box getTechLayer] [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
    }
    if {!$outside} continue
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus $status
    puts "Pins: [$bterm getName] moved inside the die"
    incr moved
  }
}
puts "Pins: $moved pins moved inside the die"
