# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Sort the macros by their wrapper's name
set route {}
set estimate {}
set store {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  switch -glob -- $name {
    *u_route_ram* { lappend route $name }
    *u_est_ram* { lappend estimate $name }
    *u_store_ram* { lappend store $name }
    default { utl::error FLW 910 "Macro $name has no place in the floorplan" }
  }
}
set route [lsort -dictionary $route]
set estimate [lsort -dictionary $estimate]
set store [lsort -dictionary $store]
if {[llength $route] != 2 || [llength $estimate] != 2 || [llength $store] != 6} {
  utl::error FLW 911 "Expected 2 route, 2 estimate and 6 store macros, found\
    [llength $route], [llength $estimate] and [llength $store]"
}

set route_master [[$block findInst [lindex $route 0]] getMaster]
set route_width [expr {double([$route_master getWidth]) / $dbu}]
set route_height [expr {double([$route_master getHeight]) / $dbu}]
set file_master [[$block findInst [lindex $store 0]] getMaster]
set file_width [expr {double([$file_master getWidth]) / $dbu}]
set file_height [expr {double([$file_master getHeight]) / $dbu}]

# Rows beside a macro keep at least 14 um beyond its halo, or the macro sits
# flush with the core edge
set halo $::env(MACRO_ROWS_HALO_X)
set edge_gap [expr {14.0 + $halo}]
set row_channel [expr {14.0 + 2 * $halo}]

# Route sets in the west third, flush south, pins facing across one channel
# that holds the lookup's output registers
set route_left [expr {$core_left + $edge_gap}]
set route_right [expr {$route_left + $route_width + $row_channel}]
place_macro -macro_name [lindex $route 0] -location [list $route_left $core_bottom] -orientation MY
place_macro -macro_name [lindex $route 1] -location [list $route_right $core_bottom] -orientation R0

# Macros flush north sit on the M4 pitch below the core edge, so their M4
# pins stay on tracks and place_macro doesn't push them outside the core
set pin_pitch [expr {double([[[ord::get_db_tech] findLayer M4] getPitchY]) / $dbu}]
set north_y [expr {floor(($core_top - $file_height) / $pin_pitch + 1e-6) * $pin_pitch}]

# Estimates flush north above them, pins facing the same channel
set estimate_y $north_y
if {$estimate_y < $core_bottom + $route_height} {
  utl::error FLW 912 "Core height $core_height um can't stack route and estimate macros"
}
place_macro -macro_name [lindex $estimate 0] \
  -location [list [expr {$route_left + $route_width - $file_width}] $estimate_y] -orientation MY
place_macro -macro_name [lindex $estimate 1] -location [list $route_right $estimate_y] -orientation R0

# Store in the east third, two rows of three flush south and north, pins
# facing east. The east strip holds the dispatcher and the output register.
set store_channel 12.0
set east_strip 20.0
set store_left [expr {$core_left + $core_width - $east_strip - 3 * $file_width - 2 * $store_channel}]
if {$store_left < $route_right + $route_width + 40.0} {
  utl::error FLW 913 "Core width $core_width um leaves no centre between west and east macros"
}
foreach name $store {
  set index [lsearch $store $name]
  set column [expr {$index % 3}]
  set x [expr {$store_left + $column * ($file_width + $store_channel)}]
  set y [expr {$index < 3 ? $core_bottom : $north_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation MY
}

# Report where they landed
foreach name [concat $route $estimate $store] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "Macro %-40s %-3s at %.3f %.3f" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
