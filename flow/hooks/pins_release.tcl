# Pins where release 1.0 has them

source $::env(RELEASE_PINS)
set placed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 960 "Pin [$bterm getName] has no place in $::env(RELEASE_PINS)"
  }
  incr placed
}
puts "Pins: $placed pins placed where release 1.0 has them"
