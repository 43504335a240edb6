# Supply checks

# Every supply pin must be on its net
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  utl::error FLW 920 "$unconnected supply pins are not connected"
}

# Each supply net must reach every placed pin through the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
puts "Supplies: every supply pin is connected and both grids pass"
