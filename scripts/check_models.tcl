# Timing models against flat timing

set design dmd_engine
set tolerance_ps 3.0
set failures 0

proc fail {message} {
  puts "check_models: FAIL $message"
  exit 1
}

proc miss {message} {
  global failures
  puts "check_models: FAIL $message"
  incr failures
}

foreach name {VIEWS_DIR CORNER VIEWS_LIBS MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "set $name"
  }
}
set out $::env(VIEWS_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set netlist $out/$design.v
set spef $out/${design}_$corner.spef
set sdc $out/${design}_$mode.sdc
set model $out/${design}_${mode}_$corner.lib
set model_min $out/${design}_${mode}_${corner}_min.lib
foreach file [list $netlist $spef $sdc $model $model_min] {
  if {![file exists $file] || [file size $file] == 0} {
    fail "missing or empty $file"
  }
}

# Named paths of each mode: inputs to registers and registers to outputs
set named_paths {
  func {
    inputs {mesh_in_valid mesh_in_data[8] mesh_in_data[127] mesh_out_ready ring_in_valid ring_in_data[0]}
    outputs {mesh_in_ready mesh_out_valid mesh_out_data[0] mesh_out_data[127] ring_out_valid ring_out_data[0]}
  }
  bist {
    inputs {mesh_in_valid mesh_out_ready ring_in_valid}
    outputs {mesh_in_ready mesh_out_valid ring_out_valid}
  }
  shift {
    inputs {scan_in[0] scan_in[15]}
    outputs {scan_out[0] scan_out[15]}
  }
}
if {![dict exists $named_paths $mode]} {
  fail "no named paths for mode $mode"
}
set inputs [dict get $named_paths $mode inputs]
set outputs [dict get $named_paths $mode outputs]

# Split the written constraints into commands, joining continued lines
proc sdc_commands {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set commands {}
  set command ""
  foreach line [split $text \n] {
    if {[regexp {^\s*(#|$)} $line] && $command eq ""} continue
    if {[string index $line end] eq "\\"} {
      append command [string range $line 0 end-1] " "
      continue
    }
    append command $line
    lappend commands $command
    set command ""
  }
  return $commands
}

# Return the worst slack of the paths from or to a port, in ps
proc port_slack {side port delay} {
  set paths [find_timing_paths -$side [get_ports $port] -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

# Hold every named port to a zero delay from its clock at the block's pin
proc zero_port_delays {clocks} {
  foreach port $::inputs {
    set_input_delay 0 -clock [dict get $clocks $port] [get_ports $port]
  }
  foreach port $::outputs {
    set_output_delay 0 -clock [dict get $clocks $port] [get_ports $port]
  }
}

# Find the clock that each named port is timed against
set commands [sdc_commands $sdc]
set port_clocks [dict create]
foreach command $commands {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\w+)\}\].*\[get_ports \{([^\}]+)\}\]} $command -> kind clock port]} {
    dict set port_clocks [string trim $port] $clock
  }
}
foreach port [concat $inputs $outputs] {
  if {![dict exists $port_clocks $port]} {
    fail "$sdc gives $port no delay"
  }
}

# Read the libraries and the model
# Silence the kit's warnings on timing groups from output pins (STA-1212)
catch {suppress_message STA 1212}
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
if {[catch {read_liberty -max $model} message]} {
  fail "$model does not read: $message"
}
if {[catch {read_liberty -min $model_min} message]} {
  fail "$model_min does not read: $message"
}

# Time the model first, in a wrapper of its own, because a linked netlist
# of the same name would take the place of the model's cell. The wrapper
# gets what a top level would set: the same clocks, uncertainty, loads,
# port case analysis and exceptions between clocks and ports. It gets no
# derates, since the models hold the block's own.
set wrapper $out/logs/wrapper_${mode}_$corner.v
set handle [open $netlist]
set header ""
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s} $line]} {
    append header $line \n
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $handle
set names {}
foreach line [split $header \n] {
  if {[regexp {([A-Za-z_]\w*)\s*;} $line -> name]} {
    lappend names $name
  }
}
set handle [open $wrapper w]
puts $handle "module ${design}_wrapper ([join $names {, }]);"
puts -nonewline $handle $header
puts $handle "  $design block ([join [lmap name $names {format {.%s(%s)} $name $name}] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design ${design}_wrapper
if {[get_property [get_cells block] is_hierarchical]} {
  fail "the wrapper's block is linked to a netlist, not to the model"
}
set kept {}
foreach command $commands {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_load|set_propagated_clock)\M} $command]} {
    lappend kept $command
  } elseif {[regexp {^(set_case_analysis|set_max_delay|set_false_path|set_multicycle_path)\M} $command]
            && ![regexp {get_pins|get_cells|get_lib_cells} $command]} {
    lappend kept $command
  }
}
set model_sdc $out/logs/model_${mode}_$corner.sdc
set handle [open $model_sdc w]
puts $handle [join $kept \n]
close $handle
read_sdc $model_sdc
zero_port_delays $port_clocks
set timed [dict create]
foreach delay {max min} {
  foreach port $inputs {
    dict set timed $port $delay [port_slack from $port $delay]
  }
  foreach port $outputs {
    dict set timed $port $delay [port_slack to $port $delay]
  }
}
puts "check_models: model timed in a wrapper, [llength $kept] of [llength $commands] commands kept"

# Read the flat netlist and the mode's constraints as written
read_verilog $netlist
link_design $design
puts "check_models: flat netlist linked with [llength $::env(VIEWS_LIBS)] $corner libraries"
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc does not read back: $message"
}
set clock_names [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clock_names ne {clk ring_clk}} {
  miss "$sdc defines clocks $clock_names, not clk and ring_clk"
}
set periods [lmap name $clock_names {expr {[get_property [get_clocks $name] period]}}]
puts "check_models: $sdc reads back, clocks $clock_names with periods $periods, [llength $commands] commands"

# Time the flat netlist as the model was written: the same constraints
# without the input drivers, and zero delays on the named ports
set kept {}
foreach command $commands {
  if {[regexp {^(set_driving_cell|set_input_delay|set_output_delay)\M} $command]} continue
  lappend kept $command
}
set flat_sdc $out/logs/flat_${mode}_$corner.sdc
set handle [open $flat_sdc w]
puts $handle [join $kept \n]
close $handle
read_verilog $netlist
link_design $design
read_sdc $flat_sdc
read_spef $spef
zero_port_delays $port_clocks
set flat [dict create]
foreach delay {max min} {
  foreach port $inputs {
    dict set flat $port $delay [port_slack from $port $delay]
  }
  foreach port $outputs {
    dict set flat $port $delay [port_slack to $port $delay]
  }
}
puts "check_models: flat timing of [expr {[llength $inputs] + [llength $outputs]}] named ports done"

# Compare the two, port by port
set table $out/logs/compare_${mode}_$corner.txt
set handle [open $table w]
puts $handle [format "%-20s %-6s %-6s %10s %10s %10s %10s" port corner kind "flat setup" "model setup" "flat hold" "model hold"]
foreach port [concat $inputs $outputs] {
  set kind [expr {$port in $inputs ? "input" : "output"}]
  set side [expr {$kind eq "input" ? "from" : "to"}]
  set row [list $port $corner $kind]
  foreach delay {max min} {
    set flat_slack [dict get $flat $port $delay]
    set model_slack [dict get $timed $port $delay]
    if {$flat_slack eq "" || $model_slack eq ""} {
      miss "$port $delay: no path in the [expr {$flat_slack eq "" ? "flat netlist" : "model"}]"
      lappend row - -
      continue
    }
    set difference [expr {$model_slack - $flat_slack}]
    if {abs($difference) > $tolerance_ps} {
      miss [format "%s %s slack %.1f ps in the model, %.1f ps flat (%+.1f ps)" $port $delay $model_slack $flat_slack $difference]
    }
    lappend row [format %.1f $flat_slack] [format %.1f $model_slack]
  }
  puts $handle [format "%-20s %-6s %-6s %10s %10s %10s %10s" {*}$row]
  puts [format "check_models: %-20s %-6s %-6s setup flat %8s model %8s, hold flat %8s model %8s ps" {*}$row]
}
close $handle

if {$failures} {
  fail "$failures problems in the $mode model at $corner"
}
puts "check_models: PASS, the $mode model at $corner times its named ports within $tolerance_ps ps of the flat netlist"
