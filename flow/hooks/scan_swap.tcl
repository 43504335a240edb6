# Scan flop swap

source $::env(HOOKS_DIR)/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Collect the flops that are not scan flops yet
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![scan_cells::is_flop [$master getName]]} continue
  if {![scan_cells::is_scan [$master getName]]} {
    lappend plain $inst
  }
}

# Rebuild each as its scan twin under the same name. odb can't swap masters
# whose pin lists differ, so the instance is destroyed and made again.
foreach inst $plain {
  set name [$inst getName]
  set twin [$db findMaster [scan_cells::twin [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

# Every scan flop shifts on scan_en
set flops 0
foreach inst [$block getInsts] {
  if {![scan_cells::is_scan [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $scan_enable} {
    $enable connect $scan_enable
  }
  incr flops
}
puts "Scan swap: [llength $plain] flops replaced, $flops scan flops on scan_en"

# The destroyed flops took their exceptions with them, so the constraints
# are read again, by name, onto the scan flops
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
