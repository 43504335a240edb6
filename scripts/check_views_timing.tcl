# Timing views against the block

# Run the body again under catch, so that a Tcl error exits with 2 and not 1
if {![info exists guarded]} {
  set guarded 1
  if {[catch {source [info script]} message]} {
    puts "check_views_timing: cannot run: $message"
    exit 2
  }
  exit $failed
}

proc stop {message} {
  puts "check_views_timing: cannot run: $message"
  exit 2
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc require_file {name} {
  set path [env_or $name ""]
  if {$path eq "" || ![file readable $path]} {
    stop "$name '$path' is missing"
  }
  return $path
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Read a file with the timer's messages caught, failing on any warning
proc read_checked {what command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [string trim [sta::redirect_string_end]]
  if {$failed} {
    append text "\n$message"
  }
  set problems [regexp -all -inline -line {^.*(?:Warning|Error).*$} $text]
  if {[llength $problems] > 0} {
    puts "check_views_timing: $what: FAIL, [llength $problems] messages"
    foreach line [lrange $problems 0 9] {
      puts "  $line"
    }
    return 0
  }
  puts "check_views_timing: $what: read without warnings"
  return 1
}

# Find the latest setup and hold margin from each input to the registers
# of one clock. Both count from the clock edge at the clock port, as the
# model writer counts them: data delay less the capture clock's insertion
# delay, plus the register's own check.
proc input_margins {ports clock} {
  set result [dict create]
  set_input_delay 0 -clock [get_clocks $clock] [get_ports $ports]
  foreach port $ports {
    foreach rf {rise fall} {
      foreach side {max min} {
        set kind [expr {$side eq "max" ? "setup" : "hold"}]
        set ends [find_timing_paths -${rf}_from [get_ports $port] -path_delay $side \
          -group_path_count 1000 -endpoint_path_count 1]
        foreach end $ends {
          set target [$end target_clk]
          if {$target eq "NULL" || [get_name $target] ne $clock} continue
          set arrival [ps [$end data_arrival_time]]
          set latency [ps [$end target_clk_delay]]
          set check [ps [$end margin]]
          if {$side eq "max"} {
            set value [expr {$arrival - $latency + $check}]
          } else {
            set value [expr {$latency - $arrival + $check}]
          }
          set key [list $kind $port $rf $clock]
          if {![dict exists $result $key] || $value > [dict get $result $key]} {
            dict set result $key $value
          }
        }
      }
    }
  }
  unset_input_delay -clock [get_clocks $clock] [get_ports $ports]
  return $result
}

# Find the latest and earliest arrival at each output from one clock's edge
proc output_arrivals {ports clock label {early early}} {
  set result [dict create]
  set_output_delay 0 -clock [get_clocks $clock] [get_ports $ports]
  foreach port $ports {
    foreach rf {rise fall} {
      foreach side {max min} {
        set ends [find_timing_paths -${rf}_to [get_ports $port] -path_delay $side \
          -group_path_count 10 -endpoint_path_count 1]
        foreach end $ends {
          set target [$end target_clk]
          if {$target eq "NULL" || [get_name $target] ne $clock} continue
          set kind [expr {$side eq "max" ? $label : "${label}_$early"}]
          dict set result [list $kind $port $rf $clock] [ps [$end data_arrival_time]]
        }
      }
    }
  }
  unset_output_delay -clock [get_clocks $clock] [get_ports $ports]
  return $result
}

set part [env_or VIEWS_PART ""]
set top [env_or VIEWS_TOP hwamei_voq]
set corner [env_or VIEWS_CORNER slow]
set work [env_or VIEWS_WORK ""]
if {$work eq ""} {
  stop "VIEWS_WORK is not set"
}
file mkdir $work
set model_table $work/${corner}_model.txt
set failed 0

# Compare clock-to-output at no outside load and at the load that the
# constraints give every output
set outside_load 10.0

if {$part eq "model"} {
  # Read the two models as the chip reads them, the max model for setup
  # and the min model for hold
  set model [require_file VIEWS_MODEL]
  set hold_model [require_file VIEWS_MODEL_MIN]
  if {![read_checked "model $model" {read_liberty -max $model}]} {
    exit 1
  }
  set cells [get_lib_cells -quiet */$top]
  if {[llength $cells] != 1} {
    puts "check_views_timing: model: FAIL, [llength $cells] cells named $top"
    exit 1
  }
  if {![read_checked "hold model $hold_model" {read_liberty -min $hold_model}]} {
    exit 1
  }
  set hold_cells [get_lib_cells -quiet */$top]
  if {[llength $hold_cells] != 2} {
    puts "check_views_timing: hold model: FAIL, [expr {[llength $hold_cells] - 1}] cells named $top"
    exit 1
  }
  set pin_lists [lmap cell $hold_cells {lsort [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]}]
  if {[lindex $pin_lists 0] ne [lindex $pin_lists 1]} {
    puts "check_views_timing: hold model: FAIL, its pins differ from the model's"
    exit 1
  }

  # Wrap the model, each pin on a port of its name
  set widths [dict create]
  set directions [dict create]
  set clocks {}
  foreach pin [get_lib_pins -of_objects $cells] {
    set name [get_name $pin]
    set base $name
    set index -1
    regexp {^(\w+)\[(\d+)\]$} $name -> base index
    dict set directions $base [get_property $pin direction]
    if {![dict exists $widths $base] || $index > [dict get $widths $base]} {
      dict set widths $base $index
    }
    if {[get_property $pin is_clock]} {
      lappend clocks $name
    }
  }
  set wrapper $work/${corner}_wrapper.v
  set file [open $wrapper w]
  puts $file "module view_wrapper ([join [dict keys $widths] {, }]);"
  dict for {base width} $widths {
    set range [expr {$width >= 0 ? "\[$width:0\] " : ""}]
    puts $file "  [dict get $directions $base] $range$base;"
  }
  set connections [lmap base [dict keys $widths] {format ".%s(%s)" $base $base}]
  puts $file "  $top model ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design view_wrapper
  puts "check_views_timing: model $top at $corner, [llength [get_lib_pins -of_objects $cells]] pins, clocks $clocks"

  # The margins count from the clock edge, so the period is immaterial
  foreach clock $clocks {
    create_clock -name $clock -period 1000 [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  set_clock_groups -asynchronous {*}[concat {*}[lmap clock $clocks {list -group $clock}]]

  set inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
  set outputs [lmap port [all_outputs] {get_full_name $port}]
  set table [dict create]
  foreach clock $clocks {
    set table [dict merge $table [input_margins $inputs $clock]]
  }
  foreach load [list 0 $outside_load] {
    set_load $load [all_outputs]
    foreach clock $clocks {
      set table [dict merge $table [output_arrivals $outputs $clock output_$load hold]]
    }
  }

  # Show that the min side reads the min model. With the max model alone,
  # each min arrival equals the max one.
  set count 0
  set differ 0
  set largest 0.0
  dict for {key value} $table {
    lassign $key kind port rf clock
    if {![regexp {^(output_.*)_hold$} $kind -> latest]} continue
    incr count
    set difference [expr {abs([dict get $table [list $latest $port $rf $clock]] - $value)}]
    if {$difference > 0} {
      incr differ
      set largest [expr {max($largest, $difference)}]
    }
  }
  if {$differ > 0} {
    puts [format "check_views_timing: model: read with -max and -min, %d of %d min clock-to-output values differ from the max ones, by up to %.2f ps, so the min side reads %s" \
      $differ $count $largest [file tail $hold_model]]
  } else {
    puts "check_views_timing: model: read with -max and -min, all $count min clock-to-output values equal the max ones, so the min side is not shown to read [file tail $hold_model]"
  }
  set file [open $model_table w]
  dict for {key value} $table {
    puts $file "$key $value"
  }
  close $file
  puts "check_views_timing: model: wrote [dict size $table] values to $model_table"
  exit 0
}

if {$part ni {block constraints}} {
  stop "VIEWS_PART must be model, block or constraints, not '$part'"
}

# Read the kit and the netlist. The kit's own Liberty warnings are known
# and left out.
set libs [env_or VIEWS_LIBS ""]
if {$libs eq ""} {
  stop "no Liberty files in VIEWS_LIBS"
}
suppress_msg 1212
foreach lib $libs {
  if {![file readable $lib]} {
    stop "Liberty '$lib' is missing"
  }
  read_liberty $lib
}
set netlist [require_file VIEWS_NETLIST]
if {![read_checked "netlist $netlist" {read_verilog $netlist; link_design $top}]} {
  exit 1
}

# Refuse constraints that read other files
set sdc [require_file VIEWS_SDC]
set file [open $sdc]
set text [read $file]
close $file
set outside [regexp -all -inline -line {^[ \t]*(?:source|read_\w+|package|load)\M.*$} $text]
if {[llength $outside] > 0} {
  puts "check_views_timing: $sdc: FAIL, reads other files: [lrange $outside 0 2]"
  set failed 1
}

if {$part eq "constraints"} {
  if {![read_checked "constraints $sdc" {read_sdc $sdc}]} {
    exit 1
  }
  set clocks [lmap clock [all_clocks] {format "%s %.1f ps" [get_name $clock] [get_property $clock period]}]
  if {[llength $clocks] == 0} {
    puts "check_views_timing: $sdc: FAIL, no clock"
    exit 1
  }
  puts "check_views_timing: $sdc: clocks [join $clocks {, }]"
  if {$failed} {
    puts "check_views_timing: FAIL: $sdc"
    exit 1
  }
  puts "check_views_timing: PASS: $sdc"
  exit 0
}

# Read this corner's parasitics. A driver without parasitics fails
# unless its net has no load.
set spef [require_file VIEWS_SPEF]
if {![read_checked "parasitics $spef" {read_spef $spef}]} {
  set failed 1
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
  stop "no annotation count in: $report"
}
set loaded {}
foreach line [split $report \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  # Bus bits match as written, and brackets inside a flat name escaped
  set found 0
  foreach pattern [list $name [string map {[ \\[ ] \\]} $name]] {
    if {[llength [get_pins -quiet $pattern]] == 1} {
      set net [get_nets -quiet -of_objects [get_pins $pattern]]
      set found 1
      break
    }
    if {[llength [get_ports -quiet $pattern]] == 1} {
      set net [get_nets -quiet $pattern]
      set found 1
      break
    }
  }
  if {!$found} {
    stop "no pin or port named $name"
  }
  set loads 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      incr loads
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      incr loads
    }
  }
  if {$loads > 0} {
    lappend loaded $name
  }
}
if {[llength $loaded] > 0} {
  puts "check_views_timing: parasitics: FAIL, drivers with a load and no parasitics: [llength $loaded] ([lrange $loaded 0 9])"
  set failed 1
} else {
  puts "check_views_timing: parasitics: $unannotated drivers unannotated, none with a load"
}

# Read the functional constraints without the port drive, delays and
# loads, and note each port's clock. The model writer sets these and the
# derates aside, and times every input from an ideal edge at the port,
# so the block is timed the same way.
set port_clocks [dict create]
proc note_port_clock {args} {
  global port_clocks
  set clock ""
  set index [lsearch -exact $args -clock]
  if {$index >= 0} {
    set clock [lindex $args [expr {$index + 1}]]
    catch {set clock [get_name $clock]}
  }
  foreach port [lindex $args end] {
    catch {set port [get_full_name $port]}
    dict lappend port_clocks $port $clock
  }
}
foreach command {set_driving_cell set_input_delay set_output_delay set_load} {
  rename $command view_$command
}
proc set_driving_cell {args} {}
proc set_load {args} {}
proc set_input_delay {args} {note_port_clock {*}$args}
proc set_output_delay {args} {note_port_clock {*}$args}
set read [read_checked "constraints $sdc" {read_sdc $sdc}]
foreach command {set_driving_cell set_input_delay set_output_delay set_load} {
  rename $command {}
  rename view_$command $command
}
if {!$read} {
  exit 1
}
unset_timing_derate
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set clocks [lmap clock [all_clocks] {get_name $clock}]
set_clock_groups -asynchronous {*}[concat {*}[lmap clock $clocks {list -group $clock}]]

# Read the model's values from its own session
if {![file readable $model_table]} {
  stop "no model values in $model_table; the model part runs first"
}
set model [dict create]
set file [open $model_table]
while {[gets $file line] >= 0} {
  if {[llength $line] != 5} {
    stop "unparsed line in $model_table: $line"
  }
  dict set model [lrange $line 0 3] [lindex $line 4]
}
close $file

# Time each port against the constraints' clock and any clock that the
# model relates it to
set by_clock [dict create]
dict for {port names} $port_clocks {
  foreach clock $names {
    if {$clock in $clocks} {
      dict set by_clock $clock $port 1
    }
  }
}
dict for {key value} $model {
  lassign $key kind port rf clock
  dict set by_clock $clock $port 1
}
set block [dict create]
set start [clock seconds]
set outputs_by_clock [dict create]
dict for {clock ports} $by_clock {
  set inputs {}
  set outputs {}
  foreach port [dict keys $ports] {
    if {[get_property [get_ports $port] direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  dict set outputs_by_clock $clock $outputs
  puts "check_views_timing: timing [llength $inputs] inputs and [llength $outputs] outputs against $clock"
  set block [dict merge $block [input_margins $inputs $clock]]
  set block [dict merge $block [output_arrivals $outputs $clock output_0]]
}

# Time the outputs again at the outside load. OpenSTA keeps the parasitics
# that it reduced at the first timing, so the SPEF is read again after
# set_load, or the new load is timed wrongly.
set_load $outside_load [all_outputs]
read_spef $spef
dict for {clock outputs} $outputs_by_clock {
  set block [dict merge $block [output_arrivals $outputs $clock output_$outside_load]]
}
puts "check_views_timing: block timed in [expr {[clock seconds] - $start}] s"

# Sum the resistance of each output's net in the SPEF
set start [clock seconds]
set output_nets [dict create]
foreach port [all_outputs] {
  set name [get_full_name $port]
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    stop "no net named after the output $name"
  }
  dict set output_nets [get_full_name $net] $name
}
set resistance [dict create]
set names [dict create]
set file [open $spef]
set net ""
while {[gets $file line] >= 0} {
  if {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
    dict set names *$index [string map {\\ {}} $name]
  } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
    if {[dict exists $names $name]} {
      set name [dict get $names $name]
    }
    set name [string map {\\ {}} $name]
    set net [expr {[dict exists $output_nets $name] ? [dict get $output_nets $name] : ""}]
    set in_resistors 0
  } elseif {$net ne ""} {
    if {[string match {\*RES*} $line]} {
      set in_resistors 1
    } elseif {[string match {\*END*} $line]} {
      set net ""
    } elseif {$in_resistors && [llength $line] == 4} {
      if {![dict exists $resistance $net]} {
        dict set resistance $net 0.0
      }
      dict set resistance $net [expr {[dict get $resistance $net] + [lindex $line 3]}]
    }
  }
}
close $file
puts "check_views_timing: resistance of [dict size $resistance] output nets read in [expr {[clock seconds] - $start}] s"

# Set the tolerances. The model's setup and hold are scalars that its writer
# computed on the same netlist, parasitics and Liberty, from ideal edges
# at the ports, which is how the block is timed here, so both sides are
# the same sum: they differ only by the five decimals of the Liberty and
# the timer's single-precision arithmetic, under 0.001 ps. The same holds
# for clock-to-output at no outside load, where the model's table is read
# at the net's own capacitance, on the driver's own load axis. 0.01 ps
# leaves room for that.
set exact 0.01
# At an outside load L the model puts the whole port net at its driver, so
# it leaves out the delay of L through the net's resistance. Elmore's
# delay bounds that by R * L, with R the resistance from the driver to the
# pin and at most the sum of the net's resistors. That sum (ohm) times L
# (fF), in ps after a factor of 1e-3, is added at each output.
proc tolerance {kind port} {
  global exact resistance outside_load
  if {$kind ne "output_$outside_load"} {
    return $exact
  }
  set ohms [expr {[dict exists $resistance $port] ? [dict get $resistance $port] : 0.0}]
  return [expr {$exact + 1e-3 * $ohms * $outside_load}]
}

# Group the ports as the interface does
set groups {
  descriptor {desc_*}
  dispatch {disp_*}
  credit {crd_return*}
  acknowledgment {ack_*}
  ahb {hsel haddr* htrans* hwrite hsize* hready hwdata* hrdata* hreadyout hresp}
  reset {core_rst_n fab_rst_n}
  scan {scan_* test_mode}
}
proc group_of {port} {
  global groups
  foreach {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $group
      }
    }
  }
  return other
}

# Compare each value, and keep each group's worst difference
set kinds [list setup hold output_0 output_$outside_load]
set worst [dict create]
set model_only {}
set block_only {}
set over {}
foreach key [lsort -unique [concat [dict keys $model] [dict keys $block]]] {
  lassign $key kind port rf clock
  if {$kind ni $kinds} continue
  if {![dict exists $block $key]} {
    lappend model_only [join $key /]
    continue
  }
  if {![dict exists $model $key]} {
    lappend block_only [join $key /]
    continue
  }
  set difference [expr {[dict get $model $key] - [dict get $block $key]}]
  set limit [tolerance $kind $port]
  if {abs($difference) > $limit} {
    lappend over [format "%s %s %s model %.2f block %.2f ps" $kind $port $rf \
      [dict get $model $key] [dict get $block $key]]
  }
  set slot [list [group_of $port] $kind]
  if {![dict exists $worst $slot] || abs($difference) > abs([lindex [dict get $worst $slot] 0])} {
    dict set worst $slot [list $difference $limit "$port $rf" [dict get $model $key] [dict get $block $key]]
  }
  dict incr worst [list {*}$slot count]
}

puts [format "check_views_timing: %s model against the block, model minus block (ps)" $corner]
puts [format "  %-15s %-15s %5s %10s %10s  %s" group kind count worst tolerance "at"]
foreach {group patterns} [concat $groups {other {}}] {
  foreach kind $kinds {
    set slot [list $group $kind]
    if {![dict exists $worst $slot]} continue
    lassign [dict get $worst $slot] difference limit where model_value block_value
    set label $kind
    if {[string match output_* $kind]} {
      set label [format "clk-out %g fF" [string range $kind 7 end]]
    }
    puts [format "  %-15s %-15s %5d %10.4f %10.4f  %s (model %.2f, block %.2f)" $group $label \
      [dict get $worst [list {*}$slot count]] $difference $limit $where $model_value $block_value]
  }
}

# Compare the hold model with the block's earliest clock-to-output. It may
# lie before the block at either load, never after it.
set hold_kinds [list output_0 output_$outside_load]
set pairs [dict create]
foreach {values side} [list $model hold $block early] {
  dict for {key value} $values {
    lassign $key kind port rf clock
    if {[regexp "^(output_.*)_$side\$" $kind -> base] && $base in $hold_kinds} {
      dict set pairs [list $base $port $rf $clock] 1
    }
  }
}
set hold_worst [dict create]
set late {}
foreach pair [lsort [dict keys $pairs]] {
  lassign $pair base port rf clock
  set hold_key [list ${base}_hold $port $rf $clock]
  set early_key [list ${base}_early $port $rf $clock]
  if {![dict exists $block $early_key]} {
    lappend model_only [join $hold_key /]
    continue
  }
  if {![dict exists $model $hold_key]} {
    lappend block_only [join $early_key /]
    continue
  }
  set hold_value [dict get $model $hold_key]
  set early_value [dict get $block $early_key]
  set margin [expr {$early_value - $hold_value}]
  if {$margin < -$exact} {
    lappend late [format "%s %s %s hold model %.2f block earliest %.2f ps" $base $port $rf $hold_value $early_value]
  }
  set slot [list [group_of $port] $base]
  if {![dict exists $hold_worst $slot] || $margin < [lindex [dict get $hold_worst $slot] 0]} {
    dict set hold_worst $slot [list $margin "$port $rf" $hold_value $early_value]
  }
  dict incr hold_worst [list {*}$slot count]
}

puts [format "check_views_timing: %s hold model against the block's earliest, block minus model (ps)" $corner]
puts [format "  %-15s %-15s %5s %10s %10s  %s" group kind count margin limit "at"]
foreach {group patterns} [concat $groups {other {}}] {
  foreach base $hold_kinds {
    set slot [list $group $base]
    if {![dict exists $hold_worst $slot]} continue
    lassign [dict get $hold_worst $slot] margin where hold_value early_value
    puts [format "  %-15s %-15s %5d %10.4f %10.4f  %s (hold model %.2f, block %.2f)" $group \
      [format "clk-out %g fF" [string range $base 7 end]] [dict get $hold_worst [list {*}$slot count]] \
      $margin -$exact $where $hold_value $early_value]
  }
}

# Note how far the earliest clock-to-output lies before the max model's
set earliest ""
dict for {key value} $block {
  lassign $key kind port rf clock
  if {$kind ne "output_${outside_load}_early"} continue
  set latest [list output_$outside_load $port $rf $clock]
  if {![dict exists $model $latest]} continue
  set lead [expr {[dict get $model $latest] - $value}]
  if {$earliest eq "" || $lead > [lindex $earliest 0]} {
    set earliest [list $lead "$port $rf"]
  }
}
if {$earliest ne "" && [lindex $earliest 0] > 0} {
  puts [format "check_views_timing: note: the block's earliest clock-to-output lies up to %.1f ps before the max model's (%s)" {*}$earliest]
}

if {[llength $model_only] > 0} {
  puts "check_views_timing: FAIL: [llength $model_only] values in the model only: [lrange $model_only 0 9]"
  set failed 1
}
if {[llength $block_only] > 0} {
  puts "check_views_timing: FAIL: [llength $block_only] values in the block only: [lrange $block_only 0 9]"
  set failed 1
}
if {[llength $over] > 0} {
  puts "check_views_timing: FAIL: [llength $over] values beyond their tolerance"
  foreach line [lrange $over 0 9] {
    puts "  $line"
  }
  set failed 1
}
if {[llength $late] > 0} {
  puts "check_views_timing: FAIL: [llength $late] clock-to-output values of the hold model after the block's earliest"
  foreach line [lrange $late 0 9] {
    puts "  $line"
  }
  set failed 1
}
if {$failed} {
  puts "check_views_timing: FAIL at $corner"
} else {
  puts "check_views_timing: PASS at $corner"
}
