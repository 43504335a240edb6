# Cells by unit of a synthesized or placed database
#
# Groups the instances by the top-level instance that their names begin
# with (u_queue, u_dispatch, ...), with flops and clock gates apart, for the
# trial record of a level. Synthesis flattens the block, so a combinational
# cell keeps no unit in its name: it is given to the unit of the first flop,
# clock gate or macro whose input cone holds it, walking back from the
# sequential cells unit by unit in name order. Logic shared by two units
# counts once, for the first. Cells that reach only output ports fall under
# "(outputs)".

if {![info exists ::env(UNITS_DB)] || ![file readable $::env(UNITS_DB)]} {
  puts "unit cells: cannot run: no database (UNITS_DB)"
  exit 2
}
read_db $::env(UNITS_DB)
set block [ord::get_db_block]
set cells [dict create]
set flops [dict create]
set gates [dict create]
set total_cells 0
set total_flops 0
set total_gates 0
proc unit_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  return "(top)"
}
proc is_sequential {master} {
  set name [$master getName]
  return [expr {[$master isBlock] || [string match "DFF*" $name] || [string match "SDF*" $name] ||
                [string match "ICG*" $name] || [string match "DHL*" $name] || [string match "DLL*" $name]}]
}
# Sequential cells by unit
set owner [dict create]
set starts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  if {[is_sequential $master]} {
    set unit [unit_of [$inst getName]]
    dict lappend starts $unit $inst
    dict set owner [$inst getName] $unit
  }
}
# Walk back through combinational cells from each unit's sequential inputs
foreach unit [lsort [dict keys $starts]] {
  set queue {}
  foreach inst [dict get $starts $unit] {
    lappend queue $inst
  }
  while {[llength $queue] > 0} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        if {[dict exists $owner [$source getName]]} {
          continue
        }
        if {[is_sequential [$source getMaster]]} {
          continue
        }
        dict set owner [$source getName] $unit
        lappend queue $source
      }
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  set name [$inst getName]
  set unit [expr {[dict exists $owner $name] ? [dict get $owner $name] : "(outputs)"}]
  dict incr cells $unit
  incr total_cells
  set master_name [$master getName]
  if {[string match "DFF*" $master_name] || [string match "SDF*" $master_name]} {
    dict incr flops $unit
    incr total_flops
  } elseif {[string match "ICG*" $master_name]} {
    dict incr gates $unit
    incr total_gates
  }
}
puts [format "%-16s %8s %8s %8s" unit cells flops gates]
foreach unit [lsort [dict keys $cells]] {
  set f [expr {[dict exists $flops $unit] ? [dict get $flops $unit] : 0}]
  set g [expr {[dict exists $gates $unit] ? [dict get $gates $unit] : 0}]
  puts [format "%-16s %8d %8d %8d" $unit [dict get $cells $unit] $f $g]
}
puts [format "%-16s %8d %8d %8d" total $total_cells $total_flops $total_gates]
puts "unit cells: written"
