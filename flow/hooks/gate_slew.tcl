# Clock gates sized for the clock slew at their flops

# Worst slew, in ps, at the clock pins that a clock gate drives
proc gate_slew {gate} {
  sta::find_timing 0
  set worst 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Make each clock gate larger until the clock slew at its flops is at most
# limit ps at the slow corner, and return the number of gates made larger.
# Each one is left PLACED, so that the legalizer may move it.
proc gate_upsize {limit} {
  set block [ord::get_db_block]
  sta::find_timing 1
  set ladder {ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
  set upsized 0
  foreach inst [$block getInsts] {
    if {![regexp {^(ICGx[0-9A-Za-z]+)_ASAP7_75t_L$} [[$inst getMaster] getName] -> size]} continue
    set before [gate_slew $inst]
    if {$before <= $limit} continue
    foreach larger [lrange $ladder [expr {[lsearch $ladder $size] + 1}] end] {
      $inst swapMaster [[ord::get_db] findMaster ${larger}_ASAP7_75t_L]
      if {[gate_slew $inst] <= $limit} break
    }
    $inst setPlacementStatus PLACED
    puts [format "Clock gate %s: %s to %s, clock slew %.1f to %.1f ps" [$inst getName] \
      $size [[$inst getMaster] getName] $before [gate_slew $inst]]
    incr upsized
  }
  return $upsized
}

# The gates over the limit, without changing them
proc gate_over {limit} {
  set block [ord::get_db_block]
  sta::find_timing 1
  set over {}
  foreach inst [$block getInsts] {
    if {![string match ICGx*_ASAP7_75t_L [[$inst getMaster] getName]]} continue
    set slew [gate_slew $inst]
    if {$slew > $limit} {
      lappend over [list [$inst getName] $slew]
    }
  }
  return $over
}
