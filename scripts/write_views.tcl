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
set parasitics [setting VIEWS_PARASITICS extract]
if {$view ni {abstract slow fast sdc}} {
  fail "unknown view $view (abstract, slow, fast or sdc)"
}
if {$parasitics ni {extract placement}} {
  fail "unknown VIEWS_PARASITICS $parasitics (extract or placement)"
}
file mkdir $out

puts "views: reading $database for the $view view"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $database"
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
      foreach part [list $west $south] {
        set piece [clip $box $part]
        if {[llength $piece]} {
          lappend result "$indent[format {RECT  %.3f %.3f %.3f %.3f ;} {*}[lmap value $piece {expr {double($value) / $micron}}]]"
        }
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
set libraries [setting VIEWS_LIBS]
set sdc [input_file [setting VIEWS_SDC]]
# Silence the kit's warnings on timing groups from output pins (STA-1212)
suppress_message STA 1212
foreach library $libraries {
  read_liberty [input_file $library]
}
puts "views: read [llength $libraries] libraries"

# Extract the routed nets, or estimate them on a trial before routing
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
  set spef $out/${design}_[expr {$view eq "sdc" ? "slow" : $view}].spef
  if {$view eq "sdc"} {
    read_spef [input_file $spef]
  } else {
    set rules [input_file [setting RCX_RULES]]
    puts "views: extracting $routed routed nets with $rules"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef [new_file $spef]
    output_file $spef
    read_spef $spef
  }
} else {
  source [input_file [setting PLATFORM_DIR]/setRC.tcl]
  estimate_parasitics -placement
  puts "views: parasitics estimated from placement, no SPEF written"
}

# Measure the port budgets from the built tree
set ::clock_tree_built 1
if {$view eq "sdc"} {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp [new_file $out/${design}_func.sdc]
  output_file $out/${design}_func.sdc
  puts "views: sdc done"
  exit 0
}

# Leave out the drivers of the inputs. write_timing_model would add the
# driving cell's delay into every arc, clock pins included, and a top level
# then reads hold from this view as better than it is.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
  puts "views: set_driving_cell left out of the timing model"
}
read_sdc $sdc

# Read the parasitics again, because loads that the SDC sets after a SPEF
# are timed wrongly until it is read once more
if {$parasitics eq "extract"} {
  read_spef $spef
}
set_propagated_clock [all_clocks]
puts [format "views: %s corner, setup WNS %.1f ps, hold WNS %.1f ps" $view \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

write_timing_model -library_name ${design}_$view -cell_name $design [new_file $out/${design}_$view.lib]
output_file $out/${design}_$view.lib
puts "views: $view done"
