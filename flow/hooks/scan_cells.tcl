# Flop and scan cell lookups

namespace eval scan_cells {
  variable flop_masters
  array set flop_masters {}
}

# A master is a flop when its Liberty cell has a clock-to-output register arc
proc scan_cells::is_flop {master_name} {
  variable flop_masters
  if {[info exists flop_masters($master_name)]} {
    return $flop_masters($master_name)
  }
  set flop 0
  foreach cell [get_lib_cells -quiet */$master_name] {
    foreach arcs [$cell timing_arc_sets] {
      if {[$arcs role] eq "Reg Clk to Q"} {
        set flop 1
      }
    }
  }
  set flop_masters($master_name) $flop
  return $flop
}

proc scan_cells::is_scan {master_name} {
  return [regexp {^SDF[HL]x} $master_name]
}

# DFFHQNxN and DFFLQNxN become SDFHxN and SDFLxN of the same Vt. ASAP7 has
# no scan flop with Q or with an asynchronous reset.
proc scan_cells::twin {master_name} {
  if {[is_scan $master_name]} {
    return $master_name
  }
  if {![regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge size vt]} {
    utl::error FLW 901 "Flop $master_name has no scan twin"
  }
  return SDF${edge}x${size}_$vt
}

proc scan_cells::area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# The first stage of a synchronizer is a flop inside a synchronizer
# instance whose data comes from outside that instance
proc scan_cells::is_sync_first_stage {inst} {
  set name [$inst getName]
  set scope [string range $name 0 [expr {[string last . $name] - 1}]]
  if {![string match *sync* [lindex [split $scope .] end]]} {
    return 0
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set driver_name [$driver getName]
    if {[string first "$scope." $driver_name] == 0 && [is_flop [[$driver getMaster] getName]]} {
      return 0
    }
  }
  return 1
}
