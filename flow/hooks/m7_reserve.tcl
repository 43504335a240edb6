# M7 track reservation

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set grid [$block findTrackGrid $layer]
set die [$block getDieArea]
set half_width [expr {[$layer getWidth] / 2}]

# Block every third M7 track, counted from the layer's track origin, over
# the whole outline. The chip routes its own wires on them.
set reserved 0
set index 0
foreach x [$grid getGridX] {
  if {$index % 3 == 0} {
    odb::dbObstruction_create $block $layer \
      [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
    incr reserved
  }
  incr index
}
puts "M7 reservation: $reserved of $index tracks blocked"
