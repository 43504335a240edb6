# Before the clock tree

source $::env(HOOKS_DIR)/padding.tcl

# Estimate clock wires as M5, where the trunk runs. The platform's clock
# estimate is 51 ohm/um, more than twice M5's, and sizes the tree for it.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off their nets. The tree builder would otherwise
# put them on a macro tree of their own, well ahead of the registers.
# cts_post.tcl hangs each pin on a leaf buffer of its own.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "INPUT"} continue
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || ![get_property $pin is_clock]} continue
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::macro_clock_pins] SRAM clock pins held back from the tree"
if {[llength $::macro_clock_pins] == 0} {
  utl::error FLW 930 "No SRAM clock pin found on a clock net"
}

# Split and size the clock gates
source $::env(HOOKS_DIR)/clock_gate_split.tcl
