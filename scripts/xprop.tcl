#!/usr/bin/env tclsh
# Four-state reset simulation

proc stop {message} {
  puts "xprop: cannot run: $message"
  exit 2
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc require_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    stop "$what '$path' is missing"
  }
}

if {[catch {package require json}]} {
  stop "the Tcl json package (tcllib) is not installed"
}

set work [env_or XPROP_WORK build/checks/xprop]
set bench [env_or XPROP_BENCH scripts/xprop_tb.sv]
set cell_models [env_or XPROP_CELLS ""]
require_file $bench "testbench"

# Design sources from design.json, unless given
set sources [env_or XPROP_FILES ""]
set includes [list]
set defines [list]
if {$sources eq ""} {
  set design [env_or XPROP_DESIGN design.json]
  require_file $design "design description"
  set channel [open $design]
  set description [json::json2dict [read $channel]]
  close $channel
  set sources [dict get $description files]
  if {[dict exists $description inc] && [dict get $description inc] ne "null"} {
    set includes [dict get $description inc]
  }
  if {[dict exists $description defines] && [dict get $description defines] ne "null"} {
    set defines [dict get $description defines]
  }
}
foreach source $sources {
  require_file $source "source"
}
set models [list]
foreach pattern [env_or XPROP_MODELS "sim/*.v"] {
  set matches [glob -nocomplain $pattern]
  if {[llength $matches] == 0} {
    stop "no model matches $pattern"
  }
  lappend models {*}$matches
}
puts "xprop: [llength $sources] sources, [llength $models] memory models"

# Kit cells that the sources instantiate
set kit_cells [dict create]
foreach source $sources {
  set channel [open $source]
  set text [read $channel]
  close $channel
  foreach {match cell} [regexp -all -inline {\m([A-Za-z0-9]+_ASAP7_75t_[A-Z]+)\M} $text] {
    dict set kit_cells $cell 1
  }
}

# Copy their models from the kit at run time, renamed to the flavour in use
file mkdir $work
set cell_file [file join $work kit_cells.v]
set output [open $cell_file w]
if {[dict size $kit_cells] > 0} {
  if {$cell_models eq "" || ![file isdirectory $cell_models]} {
    stop "cell model folder (XPROP_CELLS) '$cell_models' is missing"
  }
  set modules [dict create]
  set primitives ""
  foreach path [concat [glob -nocomplain $cell_models/asap7sc7p5t_*_RVT_*.v] [glob -nocomplain $cell_models/empty.v]] {
    set channel [open $path]
    set text "\n[read $channel]"
    close $channel
    foreach block [regexp -all -inline {\nprimitive .*?\nendprimitive} $text] {
      append primitives $block "\n"
    }
    foreach {block name} [regexp -all -inline {\nmodule ([A-Za-z0-9]+?)_ASAP7_75t_R\M.*?\nendmodule} $text] {
      dict set modules $name $block
    }
  }
  puts $output "`timescale 1ns/10ps"
  puts $output $primitives
  foreach cell [dict keys $kit_cells] {
    regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $cell -> base tag
    if {![dict exists $modules $base]} {
      stop "no model of $cell in $cell_models"
    }
    puts $output "`celldefine"
    puts $output [string map [list "${base}_ASAP7_75t_R" $cell] [dict get $modules $base]]
    puts $output "`endcelldefine"
  }
}
close $output
if {[dict size $kit_cells] <= 4} {
  puts "xprop: kit cell models: [join [dict keys $kit_cells] {, }]"
} else {
  puts "xprop: [dict size $kit_cells] kit cell models"
}

# Compile and run
set image [file join $work xprop.vvp]
set options [list -g2012 -o $image -s xprop_tb]
foreach include $includes {
  lappend options -I $include
}
if {[llength $defines] % 2 != 0} {
  stop "the design description's defines are not an object of names and values"
}
dict for {name value} $defines {
  lappend options -D$name=$value
  puts "xprop: define $name=$value"
}
puts "xprop: compiling with iverilog"
if {[catch {exec iverilog {*}$options $bench {*}$sources {*}$models $cell_file 2>@1} log]} {
  puts $log
  stop "iverilog failed"
}
puts "xprop: running"
if {[catch {exec vvp -n $image 2>@1} log]} {
  puts $log
  stop "vvp failed"
}
foreach line [regexp -all -line -inline {^XPROP .*$} $log] {
  puts "  $line"
}
if {[regexp -line {^XPROP FAIL.*$} $log line]} {
  puts "xprop: FAIL: [string range $line 11 end]"
  exit 1
}
if {![regexp -line {^XPROP PASS$} $log]} {
  puts $log
  stop "the simulation gave no verdict"
}
puts "xprop: PASS: no control output is unknown after the minimum resets"
exit 0
