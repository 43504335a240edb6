# Placed instance count

if {![info exists ::env(COUNT_DB)] || ![file readable $::env(COUNT_DB)]} {
  puts "instance count: cannot run: no database (COUNT_DB)"
  exit 2
}
read_db $::env(COUNT_DB)
set block [ord::get_db_block]

# Sort by master type, then by the names that the flow's steps give
set order {macros taps ties clock hold repair logic}
set counts [dict create]
foreach kind $order {
  dict set counts $kind 0
}
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$inst getName]
  if {$type eq "CORE_SPACER"} {
    incr fill
    continue
  }
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    puts "instance count: FAIL: $name is not placed"
    exit 1
  }
  if {[$master isBlock]} {
    set kind macros
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {[string match "CORE_TIE*" $type]} {
    set kind ties
  } elseif {[regexp {^(clkbuf|clkload|clk_trunk|trunk)} $name]} {
    set kind clock
  } elseif {[regexp {^hold} $name]} {
    set kind hold
  } elseif {[regexp {^(input|output|rebuffer|wire|place|delaybuf|split|max_length|repair|load_slew)[0-9_]} $name]} {
    set kind repair
  } else {
    set kind logic
  }
  dict incr counts $kind
}

# Report against the planned size
set labels {
  macros "Macros"
  taps   "Well taps and end caps"
  ties   "Tie cells"
  clock  "Clock tree buffers"
  hold   "Hold buffers"
  repair "Port and repair buffers"
  logic  "Logic, flops and clock gates"
}
set total 0
foreach kind $order {
  set count [dict get $counts $kind]
  incr total $count
  puts [format "instance count: %-30s %7d" [dict get $labels $kind] $count]
}
set plan [expr {[info exists ::env(COUNT_PLAN)] ? $::env(COUNT_PLAN) : "planned about 50,000"}]
puts [format "instance count: %-30s %7d (%s)" "Placed instances" $total $plan]
puts [format "instance count: %-30s %7d (not counted)" "Filler cells" $fill]
if {$total == 0} {
  puts "instance count: FAIL: no placed instance"
  exit 1
}
exit 0
