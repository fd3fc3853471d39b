# Hand-off views

set design dmd_engine

proc fail {message} {
  puts "views: FAIL $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "set $name"
  }
  return $default
}

proc input_file {path} {
  if {![file exists $path]} {
    fail "missing input $path"
  }
  return $path
}

# Remove an old copy first, so that a stale file never passes for a new one
proc new_file {path} {
  file delete -force $path
  return $path
}

proc output_file {path} {
  if {![file exists $path] || [file size $path] == 0} {
    fail "$path was not written"
  }
  puts "views: wrote $path ([file size $path] bytes)"
}

# Check the settings
set view [setting VIEW]
set out [setting VIEWS_DIR]
set database [input_file [setting VIEWS_DB]]
if {$view ni {abstract netlist parasitics model sdc}} {
  fail "unknown view $view (abstract, netlist, parasitics, model or sdc)"
}
file mkdir $out

puts "views: reading $database for the $view view"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $database"
}

# Write the netlist without fill, decap and tap cells, as the flow's final
# report does
if {$view eq "netlist"} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical [new_file $out/$design.v]
  output_file $out/$design.v

  # Write a DEF as well when the GDS is to be streamed from this database
  if {[info exists ::env(VIEWS_DEF)]} {
    write_def [new_file $::env(VIEWS_DEF)]
    output_file $::env(VIEWS_DEF)
  }
  puts "views: netlist done, [llength $physical] physical-only masters left out"
  exit 0
}

# Write the abstract
if {$view eq "abstract"} {
  source flow/geometry.tcl
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  if {[catch {die_notch $block} notch]} {
    fail "die of $database: $notch"
  }
  lassign $notch notch_x0 notch_y0
  set west [list [$die xMin] [$die yMin] $notch_x0 [$die yMax]]
  set south [list $notch_x0 [$die yMin] [$die xMax] $notch_y0]
  puts [format "views: L outline %.3f x %.3f um, notch from (%.3f, %.3f)" \
    [expr {double([$die dx]) / $micron}] [expr {double([$die dy]) / $micron}] \
    [expr {double($notch_x0) / $micron}] [expr {double($notch_y0) / $micron}]]

  # write_abstract_lef obstructs the whole bounding box on every layer, the
  # router's notch included. Cut each obstruction down to the L so that the
  # top level can use the notch, since LEF has no outline polygon and the
  # kit's technology LEF defines no OVERLAP layer.
  set raw $out/$design.unclipped.lef
  write_abstract_lef -bloat_occupied_layers [new_file $raw]
  set handle [open $raw]
  set lines [split [read $handle] \n]
  close $handle

  proc clip {box part} {
    lassign $box x0 y0 x1 y1
    lassign $part px0 py0 px1 py1
    set x0 [expr {max($x0, $px0)}]
    set y0 [expr {max($y0, $py0)}]
    set x1 [expr {min($x1, $px1)}]
    set y1 [expr {min($y1, $py1)}]
    if {$x1 <= $x0 || $y1 <= $y0} {
      return {}
    }
    return [list $x0 $y0 $x1 $y1]
  }

  # Keep each signal pin clear by one pitch of its layer, so that a top-level
  # wire can reach the pin's outer end without touching an obstruction
  proc subtract {box hole} {
    lassign $box x0 y0 x1 y1
    lassign $hole hx0 hy0 hx1 hy1
    if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
      return [list $box]
    }
    set pieces {}
    if {$hy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $hy0] }
    if {$hy1 < $y1} { lappend pieces [list $x0 $hy1 $x1 $y1] }
    set low [expr {max($y0, $hy0)}]
    set high [expr {min($y1, $hy1)}]
    if {$hx0 > $x0} { lappend pieces [list $x0 $low $hx0 $high] }
    if {$hx1 < $x1} { lappend pieces [list $hx1 $low $x1 $high] }
    return $pieces
  }
  set keepouts [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set margin [$layer getPitch]
        dict lappend keepouts [$layer getName] [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      }
    }
  }

  set result {}
  set section ""
  set layer ""
  set pin ""
  set layers {}
  set pins_in_notch {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set first [lindex $words 0]
    if {$section eq "" && $first eq "OBS"} {
      set section obs
      lappend result $line
      continue
    }
    if {$section eq "" && $first eq "PIN"} {
      set pin [lindex $words 1]
    }
    if {$section eq "" && $first eq "RECT" && $pin ne ""} {
      set box [lmap value [lrange $words 1 4] {expr {round($value * $micron)}}]
      if {[llength [clip $box [list $notch_x0 $notch_y0 [$die xMax] [$die yMax]]]]} {
        lappend pins_in_notch $pin
      }
    }
    if {$section ne "obs"} {
      lappend result $line
      continue
    }

    # Clip each obstruction rectangle to the two parts of the L
    if {$first eq "END"} {
      set section done
      lappend result $line
    } elseif {$first eq "LAYER" && [lindex $words end] eq ";"} {
      set layer [lindex $words 1]
      lappend layers $layer
      lappend result $line
    } elseif {$first eq "RECT" && [llength $words] == 6 && [lindex $words 5] eq ";"} {
      set box [lmap value [lrange $words 1 4] {expr {round($value * $micron)}}]
      regexp {^\s*} $line indent
      set pieces {}
      foreach part [list $west $south] {
        set piece [clip $box $part]
        if {[llength $piece]} {
          lappend pieces $piece
        }
      }
      if {[dict exists $keepouts $layer]} {
        foreach hole [dict get $keepouts $layer] {
          set pieces [concat {*}[lmap piece $pieces {subtract $piece $hole}]]
        }
      }
      foreach piece $pieces {
        lappend result "$indent[format {RECT  %.3f %.3f %.3f %.3f ;} {*}[lmap value $piece {expr {double($value) / $micron}}]]"
      }
    } else {
      fail "unparsed obstruction line in $raw: $line"
    }
  }
  if {$section ne "done"} {
    fail "no obstruction section in $raw"
  }
  if {[llength $pins_in_notch]} {
    fail "[llength $pins_in_notch] pins lie in the notch: [lrange $pins_in_notch 0 4]"
  }
  set handle [open [new_file $out/$design.lef] w]
  puts $handle [join $result \n]
  close $handle
  file delete $raw
  puts "views: obstructions cut to the L on [llength $layers] layers: [join $layers]"
  output_file $out/$design.lef
  puts "views: abstract done"
  exit 0
}

# Read one corner's libraries only
set corner [setting CORNER]
set libraries [setting VIEWS_LIBS]
# Silence the kit's warnings on timing groups from output pins (STA-1212)
suppress_message STA 1212
foreach library $libraries {
  read_liberty [input_file $library]
}
puts "views: read [llength $libraries] libraries of the $corner corner"
set spef $out/${design}_$corner.spef

# Extract the routed nets, or estimate them from placement on a database
# that has no wires yet
if {$view eq "parasitics"} {
  set parasitics [setting VIEWS_PARASITICS extract]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$parasitics eq "extract"} {
    if {$routed == 0} {
      fail "$database has no routed nets to extract"
    }
    set rules [input_file [setting RCX_RULES]]
    puts "views: extracting $routed routed nets with $rules"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef [new_file $spef]
  } elseif {$parasitics eq "placement"} {
    source [input_file flow/set_rc.tcl]
    estimate_parasitics -placement -spef_file [new_file $spef]
    puts "views: parasitics estimated from placement ($routed routed nets ignored)"
  } else {
    fail "unknown VIEWS_PARASITICS $parasitics (extract or placement)"
  }
  output_file $spef
  puts "views: $corner parasitics done"
  exit 0
}

# Read the mode's constraints with the clocks propagated. A model written
# with ideal clocks is timed wrongly at a top level, which takes its clock
# tree arcs off the clock-to-output and hold values, so a database without
# a tree is propagated as well (for trials only).
set mode [setting MODE]
set sdc [input_file constraints/$mode.sdc]
read_spef [input_file $spef]
set ::clock_tree_built 1
set buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr buffers
  }
}
puts "views: $buffers clock tree buffers in the database"

# Leave out the drivers of the inputs in the models. write_timing_model
# would add the driving cell's delay into every arc, clock pins included,
# and a top level then reads hold from this view as better than it is.
if {$view eq "model"} {
  proc set_driving_cell {args} {
    incr ::left_out
  }
  set ::left_out 0
}
read_sdc $sdc
if {$view eq "model"} {
  puts "views: $::left_out set_driving_cell commands left out of the timing model"
}

# Read the parasitics again, because loads that the SDC sets after a SPEF
# are timed wrongly until it is read once more
read_spef $spef
set_propagated_clock [all_clocks]
puts [format "views: %s mode at the %s corner, setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Write the constraints flat, without the helper that the project's files source
if {$view eq "sdc"} {
  set file $out/${design}_$mode.sdc
  write_sdc -no_timestamp [new_file $file]
  output_file $file
  puts "views: $mode sdc done"
  exit 0
}

set file $out/${design}_${mode}_$corner.lib
set draft $out/${design}_${mode}_$corner.draft.lib
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design [new_file $draft]
output_file $draft

# Set the inputs' setup and hold values from derated flat timing, because
# write_timing_model leaves the SDC's derates out of every arc and a top
# level never derates setup and hold. Its own values were up to 36 ps
# optimistic at the slow corner after the clock tree.
set handle [open $draft]
set lines [split [read $handle] \n]
close $handle
if {![regexp {time_unit\s*:\s*"1ps"} [join $lines \n]]} {
  fail "$draft is not in ps"
}
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] $clock
  }
}
set_clock_uncertainty 0 [all_clocks]
suppress_message STA 1010

# Find the setup and hold values of the inputs in the draft, and the
# inputs with a combinational path to an output
set entries {}
set through [dict create]
set pin ""
set related ""
set type ""
set constraint ""
set index 0
foreach line $lines {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    set pin [string map {\\ ""} $pin]
  } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*"?(\w+)"?\s*;} $line -> type]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\s*\(\s*(\w+)\s*\)} $line -> constraint template]} {
    if {$type in {setup_rising hold_rising} && $template ne "scalar"} {
      fail "$draft: $type of $pin has a $template table, not a scalar"
    }
  } elseif {$type eq "combinational" && $related ne ""} {
    dict set through $related 1
  } elseif {$constraint ne "" && $type in {setup_rising hold_rising} && [regexp {^\s*values\s*\(\s*"([-0-9.eE+]+)"} $line -> value]} {
    if {![dict exists $clock_of $related]} {
      fail "$draft: $pin is checked against $related, which carries no clock"
    }
    lappend entries [list $index $pin $type $constraint [dict get $clock_of $related] $value]
    set constraint ""
  }
  incr index
}

# Replace each value by the flat check with the port at zero delay from
# the clock at the block's pin. The worst slack of the paths that start at
# the port, less the port's own arrival from the SDC's reference register,
# is that check's slack. The model's setup at a clock's rising edge is then
# the period less that slack, and its hold the negative hold slack. Both
# are read off the port's vertex after one timing update, since a search
# from each port alone took over a second a port.
proc port_path {port transition delay clock key} {
  set found ""
  foreach vertex [[sta::find_pin $port] vertices] {
    set paths [$vertex path_iterator $transition $delay]
    while {[$paths has_next]} {
      set path [$paths next]
      set words [split [$path tag]]
      if {[lsearch -exact $words [get_name $clock]] < 0} continue
      if {$key eq "arrival" && [lsearch -exact $words input] >= 0} continue
      if {$found eq ""
          || ($key eq "slack" && [$path slack] < [$found slack])
          || ($key eq "arrival" && $delay eq "max" && [$path arrival] > [$found arrival])
          || ($key eq "arrival" && $delay eq "min" && [$path arrival] < [$found arrival])} {
        set found $path
      }
    }
    $paths finish
  }
  return $found
}

set result $lines
set largest 0.0
set ports [dict create]
set kept {}
sta::find_requireds
foreach entry $entries {
  lassign $entry index pin type constraint clock value
  dict set ports $pin 1
  set delay [expr {$type eq "setup_rising" ? "max" : "min"}]

  # Leave the resets as written outside shift mode, where their arcs come
  # from the SDC's set_max_delay bound and not from a clocked check
  if {$mode ne "shift" && $pin in {rst_n ring_rst_n}} {
    lappend kept "$pin $type $constraint"
    continue
  }

  # Search the paths of an input that also reaches an output, since the
  # worst slack at the port may then end at that output, and of an input
  # captured by another clock than its own (scan_in[0] in shift mode)
  set path ""
  if {![dict exists $through $pin]} {
    set path [port_path $pin $constraint $delay $clock slack]
    if {$path ne ""} {
      set worst [$path slack]
    }
  }
  if {$path eq ""} {
    foreach path_end [find_timing_paths -${constraint}_from [get_ports $pin] -path_delay $delay \
        -group_path_count 1000 -endpoint_path_count 1] {
      set target [$path_end target_clk]
      if {[$path_end is_check] && ![$path_end is_output_delay] && $target ne "NULL" && [get_name $target] eq [get_name $clock]
          && ($path eq "" || [$path_end slack] < $worst)} {
        set path [[$path_end path] start_path]
        set worst [$path_end slack]
      }
    }
  }
  # Leave an arc that no clocked check stands behind, such as a scan
  # input's path to ring_clk registers outside shift mode, where a
  # set_max_delay bounds it
  if {$path eq ""} {
    lappend kept "$pin $type $constraint"
    continue
  }
  set arrival [$path arrival]
  set slack [expr {($worst + ($delay eq "max" ? $arrival : -$arrival)) * 1e12}]
  set derated [expr {$delay eq "max" ? [get_property $clock period] - $slack : -$slack}]
  set largest [expr {max($largest, abs($derated - $value))}]
  lset result $index [regsub {"[-0-9.eE+]+"} [lindex $lines $index] [format {"%.5f"} $derated]]
}
if {[llength $kept]} {
  puts "views: [llength $kept] values left as written: [join [lrange $kept 0 3] {, }][expr {[llength $kept] > 4 ? ", ..." : ""}]"
}

# Shift each clock-to-output table to the flat arrival at the port's SDC
# load, derates included, in this model for late paths and in a copy for
# early ones. A Liberty arc holds one delay, so write_timing_model gives
# early paths the late delay, which read hold at the top as up to 200 ps
# better than flat timing on the reset-gated outputs.
proc table_value {indices values load} {
  set last [expr {[llength $indices] - 2}]
  set i 0
  while {$i < $last && $load > [lindex $indices [expr {$i + 1}]]} {
    incr i
  }
  lassign [lrange $indices $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Cut the inputs with a combinational path to an output out of the timing
# first, because their arrivals there are no clock-to-output delay
foreach pin [dict keys $through] {
  set_disable_timing [get_ports $pin]
}
sta::find_requireds
set late $result
set early $result
set pin ""
set related ""
set type ""
set table ""
set indices {}
set shifted 0
set largest_late 0.0
set largest_early 0.0
for {set index 0} {$index < [llength $result]} {incr index} {
  set line [lindex $result $index]
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    set pin_load 0.0
  } elseif {[regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;} $line -> pin_load]} {
  } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*"?(\w+)"?\s*;} $line -> type]} {
  } elseif {$type eq "rising_edge" && [regexp {^\s*cell_(rise|fall)\s*\(} $line -> table]} {
  } elseif {$table ne "" && [regexp {^\s*index_1\s*\(\s*"([^"]*)"} $line -> list]} {
    set indices [split [string map {" " ""} $list] ,]
  } elseif {$table ne "" && [regexp {^(\s*values\s*\(\s*")([^"]*)(".*)$} $line -> head list tail]} {
    if {![dict exists $clock_of $related]} {
      fail "$draft: $pin is timed from $related, which carries no clock"
    }
    set clock [dict get $clock_of $related]
    set values [split [string map {" " ""} $list] ,]
    if {[llength $values] != [llength $indices] || [llength $values] < 2} {
      fail "$draft: $pin cell_$table is no one-dimensional table"
    }
    # The model's tables count the pin's own capacitance into the load
    set load [expr {[sta::port_ext_pin_cap [lindex [get_ports $pin] 0] max] * 1e15 + $pin_load}]
    set model [table_value $indices $values $load]
    foreach delay {max min} {
      set path [port_path $pin $table $delay $clock arrival]
      if {$path eq ""} {
        fail "$pin has a clock-to-output arc in the model but no $table arrival from [get_name $clock]"
      }
      set shift [expr {[$path arrival] * 1e12 - $model}]
      set line "$head[join [lmap value $values {format %.5f [expr {$value + $shift}]}] {,}]$tail"
      if {$delay eq "max"} {
        lset late $index $line
        set largest_late [expr {max($largest_late, abs($shift))}]
      } else {
        lset early $index $line
        set largest_early [expr {max($largest_early, abs($shift))}]
      }
    }
    set table ""
    incr shifted
  }
}
puts [format "views: %d clock-to-output tables shifted to flat arrivals, late by up to %.1f ps, early by up to %.1f ps" \
  $shifted $largest_late $largest_early]
if {!$shifted} {
  fail "$draft has no clock-to-output tables"
}

set handle [open [new_file $file] w]
puts $handle [join $late \n]
close $handle
set early_file $out/${design}_${mode}_${corner}_min.lib
set early [lreplace $early 0 0 [regsub {library\s*\(\s*"?([^")]+)"?\s*\)} [lindex $early 0] {library (\1_min)}]]
if {![string match *_min* [lindex $early 0]]} {
  fail "$draft does not begin with its library name"
}
set handle [open [new_file $early_file] w]
puts $handle [join $early \n]
close $handle
output_file $early_file
file delete $draft
puts [format "views: %d setup and hold values of %d inputs set from derated timing, the largest change %.1f ps" \
  [expr {[llength $entries] - [llength $kept]}] [dict size $ports] $largest]
output_file $file
puts "views: $mode model at the $corner corner done"
