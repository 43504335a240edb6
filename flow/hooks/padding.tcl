# Placement padding

# Every flop, clock gate and cell with five or more signal pins gets one
# site on each side. The masters are taken from the Liberty of the session.
if {![info exists ::padded_masters]} {
  set ::padded_masters {}
  foreach file $::env(LIB_FILES) {
    set text [exec zcat -f $file | grep -E {^\s*(cell|pin|ff|clock_gating_integrated_cell|direction)\s*[(:]}]
    set cell ""
    set pin ""
    foreach line [split $text \n] {
      if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
        set cell $name
        set signals($cell) 0
        set sequential($cell) 0
      } elseif {[regexp {^\s*pin\s*\(} $line]} {
        set pin $cell
      } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
        if {$direction in {input output inout}} {
          incr signals($cell)
        }
        set pin ""
      } elseif {[regexp {^\s*(ff|clock_gating_integrated_cell)\s*[(:]} $line]} {
        set sequential($cell) 1
      }
    }
  }
  foreach cell [array names signals] {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL" || [$master isBlock]} continue
    if {$sequential($cell) || $signals($cell) >= 5} {
      lappend ::padded_masters $cell
    }
  }
  set ::padded_masters [lsort $::padded_masters]
}

set_placement_padding -masters $::padded_masters -left 1 -right 1
puts "Padding: one site each side of [llength $::padded_masters] masters"
