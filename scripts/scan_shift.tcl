# Scan shift simulation of every chain

# Run the body again under catch, so that a Tcl error exits with 2 and not 1
if {![info exists guarded]} {
  set guarded 1
  if {[catch {source [info script]} message]} {
    puts "scan_shift: cannot run: $message"
    exit 2
  }
  exit 0
}

proc stop {message} {
  puts "scan_shift: cannot run: $message"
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

set top [env_or SCAN_TOP hwamei_voq]
set chain_count [env_or SCAN_CHAINS 16]
set fab_chains [env_or SCAN_FAB_CHAINS 15]
set core_clock [env_or SCAN_CORE_CLOCK core_clk]
set fab_clock [env_or SCAN_FAB_CLOCK fab_clk]
set max_length [env_or SCAN_MAX_LENGTH 800]
set async_ports [env_or SCAN_ASYNC_PORTS "core_rst_n fab_rst_n"]
set high_ports [env_or SCAN_HIGH "scan_en test_mode core_rst_n fab_rst_n"]
set check_bits [env_or SCAN_CHECK_BITS 64]
set period_ns [env_or SCAN_PERIOD_NS 10]
set work [env_or SCAN_WORK build/checks/scan_shift]

# Read the netlist with its views
set netlist [env_or SCAN_NETLIST ""]
require_file $netlist "netlist (SCAN_NETLIST)"
set lefs [env_or SCAN_LEFS ""]
set libs [env_or SCAN_LIBS ""]
if {$lefs eq "" || $libs eq ""} {
  stop "SCAN_LEFS and SCAN_LIBS are both needed"
}
suppress_message STA 1212
foreach lef $lefs {
  require_file $lef "LEF"
  read_lef $lef
}
set gate_cells [dict create]
foreach lib $libs {
  require_file $lib "Liberty"
  read_liberty $lib
  if {[catch {exec zcat -f $lib | grep -E {^\s*(cell\s*\(|clock_gating_integrated_cell)}} lines]} {
    stop "cannot scan $lib"
  }
  set cell ""
  foreach line [split $lines "\n"] {
    if {[regexp {cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {$cell ne ""} {
      dict set gate_cells $cell 1
    }
  }
}
puts "scan_shift: reading $netlist"
read_verilog $netlist
link_design $top
set block [ord::get_db_block]

set kinds [dict create]
proc cell_kind {master} {
  set name [$master getName]
  if {![dict exists $::kinds $name]} {
    dict set ::kinds $name [classify $master]
  }
  return [dict get $::kinds $name]
}

proc classify {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[dict exists $::gate_cells $name]} {
    return gate
  }
  if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
    return scan
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    return physical
  }
  set cell [sta::find_liberty_cell $name]
  if {$cell eq "NULL" || $cell eq ""} {
    stop "no Liberty cell for $name"
  }
  if {[$cell is_buffer]} {
    return buffer
  }
  if {[$cell is_inverter]} {
    return inverter
  }
  return other
}

proc outputs {inst} {
  set nets [list]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend nets [list [[$iterm getMTerm] getName] [$iterm getNet]]
    }
  }
  return $nets
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
set clock_of_net [dict create]
proc clock_port {net} {
  global clock_of_net
  set start [$net getName]
  if {[dict exists $clock_of_net $start]} {
    return [dict get $clock_of_net $start]
  }
  set port none
  for {set step 0} {$step < 100} {incr step} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    }
    set inst [$source getInst]
    set kind [cell_kind [$inst getMaster]]
    set input_name [expr {$kind eq "gate" ? "CLK" : "A"}]
    if {$kind ni {buffer inverter gate} || [$inst findITerm $input_name] eq "NULL"} {
      break
    }
    set net [[$inst findITerm $input_name] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  dict set clock_of_net $start $port
  return $port
}

# Source of a data net through buffers and inverters
proc data_source {net} {
  for {set step 0} {$step < 100} {incr step} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list port [[lindex $bterms 0] getName]]
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      return [list none ""]
    }
    set inst [$source getInst]
    set kind [cell_kind [$inst getMaster]]
    if {$kind in {buffer inverter}} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list $kind $inst]
  }
  return [list none ""]
}

# First stage of a synchronizer: D comes from an asynchronous port or another clock
proc first_stage {inst} {
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    return 0
  }
  lassign [data_source [$data getNet]] kind source
  if {$kind eq "port"} {
    return [expr {$source in $::async_ports}]
  }
  if {$kind eq "scan"} {
    set own [clock_port [[$inst findITerm CLK] getNet]]
    return [expr {[clock_port [[$source findITerm CLK] getNet]] ne $own}]
  }
  return 0
}

# Next scan element after a net: one SI pin or one scan output port
proc next_element {net inversions} {
  set found [list]
  set queue [list [list $net $inversions]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set kind [cell_kind [$inst getMaster]]
      set pin [[$iterm getMTerm] getName]
      if {$kind eq "scan" && $pin eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {$kind in {buffer inverter}} {
        set flip [expr {$kind eq "inverter"}]
        foreach output [outputs $inst] {
          lappend queue [list [lindex $output 1] [expr {$parity ^ $flip}]]
        }
      }
    }
  }
  return $found
}

# Trace every chain
set problems [list]
set chains [list]
set seen [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend problems "chain $chain: scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set expected [expr {$chain in $fab_chains ? $fab_clock : $core_clock}]
  set net [$bterm getNet]
  set parity 0
  set flops [list]
  set clocks [dict create]
  set end ""
  while {1} {
    set next [next_element $net $parity]
    if {[llength $next] != 1} {
      lappend problems "chain $chain: after [llength $flops] flops the chain has [llength $next] successors"
      break
    }
    lassign [lindex $next 0] kind target parity
    if {$kind eq "port"} {
      set end $target
      break
    }
    set name [$target getName]
    if {[dict exists $seen $name]} {
      lappend problems "chain $chain: $name is on chain [dict get $seen $name] already"
      break
    }
    dict set seen $name $chain
    lappend flops $target
    dict incr clocks [clock_port [[$target findITerm CLK] getNet]]
    set output [outputs $target]
    if {[llength $output] != 1} {
      lappend problems "chain $chain: $name drives [llength $output] outputs"
      break
    }
    lassign [lindex $output 0] pin net
    if {$pin eq "QN"} {
      set parity [expr {$parity ^ 1}]
    }
  }
  if {$end eq ""} {
    continue
  }
  set length [llength $flops]
  set clock_list [dict keys $clocks]
  puts [format "scan_shift: chain %2d: %4d flops on %s, %s inversions, ends at %s" \
    $chain $length [join $clock_list /] [expr {$parity ? "odd" : "even"}] $end]
  if {$end ne "scan_out\[$chain\]"} {
    lappend problems "chain $chain ends at $end"
  }
  if {$length == 0} {
    lappend problems "chain $chain holds no flop"
  }
  if {$length > $max_length} {
    lappend problems "chain $chain holds $length flops, above $max_length"
  }
  if {$clock_list ne [list $expected]} {
    lappend problems "chain $chain is clocked by [join $clock_list /], not $expected alone"
  }
  if {$length > 0 && [first_stage [lindex $flops end]]} {
    lappend problems "chain $chain ends on [[lindex $flops end] getName], a synchronizer's first stage"
  }
  lappend chains [list $chain $length $parity $expected]
}

# Flops that no chain reaches
set scan_total 0
foreach inst [$block getInsts] {
  if {[cell_kind [$inst getMaster]] eq "scan"} {
    incr scan_total
  }
}
set chained [dict size $seen]
puts "scan_shift: $chained of $scan_total scan flops are on a chain"
if {$chained != $scan_total} {
  lappend problems "[expr {$scan_total - $chained}] scan flops are on no chain"
}

if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "  $problem"
  }
  puts "scan_shift: FAIL: [llength $problems] problems in the chain structure"
  exit 1
}

# Cell models for the flavours in use, copied and renamed at run time
file mkdir $work
set models [env_or SCAN_MODELS ""]
if {$models eq "" || ![file isdirectory $models]} {
  stop "cell model folder (SCAN_MODELS) '$models' is missing"
}
set model_files [lsort [glob -nocomplain $models/asap7sc7p5t_*_RVT_*.v]]
if {[llength $model_files] == 0} {
  stop "no RVT cell models in $models"
}
set flavours [dict create]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> tag]} {
    dict set flavours $tag 1
  }
}
set primitives [file join $work primitives.v]
set shared [open $primitives w]
set sources [list $primitives]
foreach tag [dict keys $flavours] {
  set output [file join $work cells_$tag.v]
  set channel [open $output w]
  set in_primitive 0
  foreach path $model_files {
    set input [open $path]
    set sequential [string match *SEQ* [file tail $path]]
    while {[gets $input line] >= 0} {
      # Keep one copy of the shared primitives
      if {[regexp {^\s*primitive\s} $line]} {
        set in_primitive 1
      }
      if {$in_primitive} {
        if {$tag eq [lindex [dict keys $flavours] 0]} {
          puts $shared $line
        }
        if {[regexp {^\s*endprimitive} $line]} {
          set in_primitive 0
        }
        continue
      }
      regsub -all {_ASAP7_75t_R\M} $line "_ASAP7_75t_$tag" line

      # Delay flop outputs by 10 ps so that zero-delay clock buffers cannot race the data
      if {$sequential} {
        regsub {^(\s*)buf \((QN?), } $line {\1buf #0.01 (\2, } line
      }
      puts $channel $line
    }
    close $input
  }
  close $channel
  lappend sources $output
}
close $shared
# Empty modules for the physical-only cells in the netlist
set stubs [file join $work physical_cells.v]
set channel [open $stubs w]
foreach name [dict keys $kinds] {
  if {[dict get $kinds $name] eq "physical"} {
    puts $channel "module $name;\nendmodule"
  }
}
close $channel
lappend sources $stubs

foreach extra [env_or SCAN_EXTRA ""] {
  require_file $extra "model"
  lappend sources $extra
}

# Ports of the top
set widths [dict create]
set directions [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set index -1
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    set name $base
  }
  dict set directions $name [$bterm getIoType]
  if {![dict exists $widths $name] || [dict get $widths $name] < $index + 1} {
    dict set widths $name [expr {$index + 1}]
  }
}
foreach port [concat $core_clock $fab_clock scan_in scan_out $high_ports] {
  if {![dict exists $widths $port]} {
    stop "the top has no port $port"
  }
}

# Testbench
set longest 0
foreach entry $chains {
  set longest [expr {max($longest, [lindex $entry 1])}]
}
set bench [file join $work scan_shift_tb.v]
set channel [open $bench w]
puts $channel "`timescale 1ns/10ps"
puts $channel "module scan_shift_tb;"
dict for {name width} $widths {
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  if {[dict get $directions $name] eq "INPUT"} {
    puts $channel "  reg $range$name;"
  } else {
    puts $channel "  wire $range$name;"
  }
}
puts $channel "  $top dut ([join [lmap name [dict keys $widths] {format {.%s(%s)} $name $name}] {, }]);"
set half [expr {$period_ns / 2.0}]
puts $channel "  initial begin"
dict for {name width} $widths {
  if {[dict get $directions $name] eq "INPUT" && $name ni [list $core_clock $fab_clock]} {
    puts $channel "    $name = [expr {$name in $high_ports ? "~0" : "0"}];"
  }
}
puts $channel "    $core_clock = 0;"
puts $channel "    $fab_clock = 0;"
puts $channel "  end"
puts $channel "  always #$half $core_clock = ~$core_clock;"
puts $channel "  initial begin #[expr {$half / 2.0}]; forever #$half $fab_clock = ~$fab_clock; end"
foreach entry $chains {
  lassign $entry chain length parity clock
  set depth [expr {$length + $check_bits + 1}]
  puts $channel "  reg \[31:0\] lfsr_$chain = 32'h[format %08x [expr {(0x9e3779b9 * ($chain + 1)) & 0xffffffff | 1}]];"
  puts $channel "  reg history_$chain \[0:$depth\];"
  puts $channel "  integer cycle_$chain = 0, checked_$chain = 0, errors_$chain = 0, first_$chain = -1;"
  puts $channel "  always @(negedge $clock) begin"
  puts $channel "    if (cycle_$chain >= $length && cycle_$chain < [expr {$length + $check_bits}]) begin"
  puts $channel "      checked_$chain = checked_$chain + 1;"
  puts $channel "      if (scan_out\[$chain\] !== (history_$chain\[cycle_$chain - $length\] ^ 1'b$parity)) begin"
  puts $channel "        errors_$chain = errors_$chain + 1;"
  puts $channel "        if (first_$chain < 0) first_$chain = cycle_$chain;"
  puts $channel "      end"
  puts $channel "    end"
  puts $channel "    if (cycle_$chain <= $depth) history_$chain\[cycle_$chain\] = lfsr_$chain\[0\];"
  puts $channel "    scan_in\[$chain\] = lfsr_$chain\[0\];"
  puts $channel "    lfsr_$chain = {lfsr_$chain\[30:0\], lfsr_$chain\[31\] ^ lfsr_$chain\[21\] ^ lfsr_$chain\[1\] ^ lfsr_$chain\[0\]};"
  puts $channel "    cycle_$chain = cycle_$chain + 1;"
  puts $channel "  end"
}
puts $channel "  integer failed = 0;"
puts $channel "  initial begin"
puts $channel "    #[expr {($longest + $check_bits + 4) * $period_ns}];"
foreach entry $chains {
  lassign $entry chain length parity clock
  puts $channel "    \$display(\"SCAN chain $chain: %0d bits checked after $length cycles, %0d mismatches, first at cycle %0d\", checked_$chain, errors_$chain, first_$chain);"
  puts $channel "    if (errors_$chain != 0 || checked_$chain != $check_bits) failed = failed + 1;"
}
puts $channel "    if (failed == 0) \$display(\"SCAN PASS\"); else \$display(\"SCAN FAIL %0d chains\", failed);"
puts $channel "    \$finish;"
puts $channel "  end"
puts $channel "endmodule"
close $channel

# Compile and run
set image [file join $work scan_shift.vvp]
puts "scan_shift: compiling [llength $sources] model files, the netlist and $bench"
if {[catch {exec iverilog -g2012 -o $image -s scan_shift_tb $bench $netlist {*}$sources 2>@1} log]} {
  puts [join [lrange [split $log "\n"] end-30 end] "\n"]
  stop "iverilog failed"
}
puts "scan_shift: shifting [expr {$longest + $check_bits}] cycles at $period_ns ns"
if {[catch {exec vvp -n $image 2>@1} log]} {
  puts [join [lrange [split $log "\n"] end-30 end] "\n"]
  stop "vvp failed"
}
set results [regexp -all -line -inline {^SCAN chain .*$} $log]
foreach line $results {
  puts "  $line"
}
if {[llength $results] != [llength $chains]} {
  puts $log
  stop "the simulation reported [llength $results] of [llength $chains] chains"
}
if {[regexp -line {^SCAN FAIL.*$} $log line]} {
  puts "scan_shift: FAIL: $line"
  exit 1
}
if {![regexp -line {^SCAN PASS$} $log]} {
  puts $log
  stop "the simulation gave no verdict"
}
puts "scan_shift: PASS: [llength $chains] chains shift, longest $longest flops"
exit 0
