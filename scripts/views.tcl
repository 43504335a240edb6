# Hand-off views

set design $::env(DESIGN_NAME)
set out $::env(VIEWS_DIR)
file mkdir $out

# Stop with a line that the make target reads as a failure
proc stop {message} {
  puts "Views: FAIL: $message"
  exit 1
}

foreach name {VIEW_KIND VIEW_ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
if {![file readable $::env(VIEW_ODB)]} {
  stop "$::env(VIEW_ODB) is missing"
}
set kind $::env(VIEW_KIND)

if {$kind eq "timing"} {
  # Load one corner only. With both loaded, the fast view took the slow
  # corner's clock-to-output, which hides hold at the chip level.
  set corner $::env(VIEW_CORNER)
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $file
  }
  read_db $::env(VIEW_ODB)

  # Extract the parasitics under the corner's name. The kit's extraction
  # rules hold a single model, DensityModel 0, with no slow or fast set,
  # so the slow and the fast SPEF are the same extraction.
  set spef $out/${design}_$corner.spef
  puts "Views: extracting $corner parasitics with $::env(RCX_RULES)"
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete $design.totCap
  read_spef $spef

  # Read the functional constraints without the port drive. The timing
  # model would otherwise count the clock port's driving cell into every arc.
  rename set_driving_cell view_set_driving_cell
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  rename set_driving_cell {}
  rename view_set_driving_cell set_driving_cell

  # Read the parasitics again, since set_load came after them
  read_spef $spef
  set_propagated_clock [all_clocks]

  # Keep the source latency out of the model
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
  puts "Views: wrote $out/${design}_$corner.lib and $spef"
  exit 0
}

if {$kind eq "constraints"} {
  # Load both corners, so that each port budget counts from the register
  # nearest the mean clock arrival at either
  set mode $::env(VIEW_MODE)
  define_corners slow fast
  foreach corner {slow fast} {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $file
    }
  }
  read_db $::env(VIEW_ODB)
  foreach corner {slow fast} {
    set spef $out/${design}_$corner.spef
    if {![file readable $spef]} {
      stop "$spef is missing; the timing views are written first"
    }
    read_spef -corner $corner $spef
  }

  # Write the mode's constraints as the tree resolves them, with the
  # register that each port budget counts from
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  set sdc $out/${design}_$mode.sdc
  write_sdc -no_timestamp $sdc
  puts "Views: wrote $sdc"
  exit 0
}

if {$kind ne "layout"} {
  stop "unknown VIEW_KIND $kind"
}

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

# Drop the routing blockages of the M7 reservation. They keep this block's
# router off the reserved tracks and must not reach the abstract, where
# the chip's router would take them for metal.
set removed 0
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
  incr removed
}
puts "Views: $removed routing blockages left out of the abstract"

# Write the abstract twice: covered layers, and the exact shapes
set covered $out/$design.covered.lef
set exact $out/$design.exact.lef
write_abstract_lef -bloat_occupied_layers $covered
write_abstract_lef -bloat_factor 0 $exact

# Take the M7 obstruction from the exact abstract, so that the reserved
# tracks stay open to the chip. Every other layer stays covered.
proc layer_section {path layer} {
  set file [open $path]
  set lines {}
  set inside_obs 0
  set inside_layer 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*OBS\y} $line]} {
      set inside_obs 1
      continue
    }
    if {!$inside_obs} continue
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set inside_layer [expr {$name eq $layer}]
    } elseif {[regexp {^\s*END\y} $line]} {
      break
    }
    if {$inside_layer} {
      lappend lines $line
    }
  }
  close $file
  return $lines
}
set m7_lines [layer_section $exact M7]
if {[llength $m7_lines] < 2} {
  stop "the exact abstract has no M7 obstruction"
}

set input [open $covered]
set output [open $out/$design.lef w]
set inside_obs 0
set skipping 0
set replaced 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*OBS\y} $line]} {
    set inside_obs 1
  } elseif {$inside_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set skipping [expr {$name eq "M7"}]
    if {$skipping} {
      puts $output [join $m7_lines \n]
      set replaced 1
      continue
    }
  } elseif {$inside_obs && [regexp {^\s*END\y} $line]} {
    set inside_obs 0
    set skipping 0
  }
  if {!$skipping} {
    puts $output $line
  }
}
close $input
close $output
file delete $covered $exact
if {!$replaced} {
  stop "the covered abstract has no M7 obstruction to replace"
}
puts "Views: wrote $out/$design.lef with [expr {[llength $m7_lines] - 1}] M7 shapes"
exit 0
