# Descriptor pin moved to the north edge

read_db $::env(BAD_INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Put desc_valid on the north edge, where the floorplan check must reject it
set x [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
set y [expr {double([$die yMax]) / $dbu}]
place_pin -pin_name desc_valid -layer M5 -location [list $x $y] -pin_size {0.024 0.192}
puts "Moved desc_valid to the north edge at $x um"
write_db $::env(BAD_OUTPUT)
