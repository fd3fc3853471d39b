# Hand-off view check

source flow/geometry.tcl

set design dmd_engine
set modes {func bist shift}
set corners {slow fast}
set failures 0

proc fail {message} {
  puts "check_views: FAIL $message"
  exit 1
}

proc miss {message} {
  global failures
  puts "check_views: FAIL $message"
  incr failures
}

foreach name {VIEWS_DIR VIEWS_DB TECH_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "set $name"
  }
}
set out $::env(VIEWS_DIR)
set views [list $out/$design.lef $out/$design.gds $out/$design.v]
foreach mode $modes {
  lappend views $out/${design}_$mode.sdc
  foreach corner $corners {
    lappend views $out/${design}_${mode}_$corner.lib $out/${design}_${mode}_${corner}_min.lib
  }
}
foreach corner $corners {
  lappend views $out/${design}_$corner.spef
}
foreach file [concat [list $::env(VIEWS_DB) $::env(TECH_LEF)] $views] {
  if {![file exists $file] || [file size $file] == 0} {
    fail "missing or empty $file"
  }
}
puts "check_views: [llength $views] views present in $out"

# Outline, ports and cells of the database
set layout_db [odb::dbDatabase_create]
odb::read_db $layout_db $::env(VIEWS_DB)
set layout [[$layout_db getChip] getBlock]
set micron [$layout getDbUnitsPerMicron]
set die [$layout getDieArea]
if {[catch {die_notch $layout} notch]} {
  fail "database outline: $notch"
}
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
set die_area [expr {double([$die dx]) * [$die dy] - double($notch_x1 - $notch_x0) * ($notch_y1 - $notch_y0)}]
set ports [dict create]
foreach bterm [$layout getBTerms] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set ports [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $boxes]]
}
puts [format "check_views: database %.3f um box, notch from (%.3f, %.3f), %d ports" \
  [expr {double([$die dx]) / $micron}] [expr {double($notch_x0) / $micron}] \
  [expr {double($notch_y0) / $micron}] [dict size $ports]]

# Count the database's cells by master for the GDS check
set counts [dict create]
foreach inst [$layout getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
set handle [open $out/logs/database_cells.txt w]
foreach lib [$layout_db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![dict exists $counts $name]} continue
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      set kind physical
    } elseif {[$master isBlock]} {
      set kind macro
    } else {
      set kind cell
    }
    puts $handle "$name [dict get $counts $name] $kind"
  }
}
close $handle
puts "check_views: [dict size $counts] masters in the database listed for the GDS check"

# Ports of the netlist, buses expanded in declaration order
set handle [open $out/$design.v]
set netlist_ports [dict create]
set buses [dict create]
set in_module 0
while {[gets $handle line] >= 0} {
  if {[regexp "^module $design\\M" $line]} {
    set in_module 1
    continue
  }
  if {!$in_module} continue
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;} $line -> direction msb lsb name]} {
    if {$msb eq ""} {
      dict set netlist_ports $name $direction
    } else {
      set step [expr {$msb >= $lsb ? -1 : 1}]
      for {set bit $msb} {1} {incr bit $step} {
        dict set netlist_ports "$name\[$bit\]" $direction
        if {$bit == $lsb} break
      }
      dict set buses $name [list $msb $lsb]
    }
  } elseif {[regexp {^\s*(wire|reg|assign|[A-Za-z_]\w*\s+\S+\s*\()} $line]} {
    break
  }
}
close $handle
if {![dict size $netlist_ports]} {
  fail "no ports of module $design found in $out/$design.v"
}
puts "check_views: netlist has [dict size $netlist_ports] port bits, [dict size $buses] buses"

# Read the abstract back
read_lef $::env(TECH_LEF)
read_lef $out/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "$out/$design.lef holds no macro $design"
}
puts "check_views: reading the abstract back"
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  miss "abstract size [$master getWidth] x [$master getHeight] differs from the die [$die dx] x [$die dy]"
}
if {[$master getType] ne "BLOCK"} {
  miss "abstract class is [$master getType], not BLOCK"
}

# Every routing layer is obstructed over the L, less one pitch around each
# signal pin, and nowhere in the notch
proc overlap {box x0 y0 x1 y1} {
  set x0 [expr {max([$box xMin], $x0)}]
  set y0 [expr {max([$box yMin], $y0)}]
  set x1 [expr {min([$box xMax], $x1)}]
  set y1 [expr {min([$box yMax], $y1)}]
  return [expr {$x1 > $x0 && $y1 > $y0 ? double($x1 - $x0) * ($y1 - $y0) : 0.0}]
}
set keepouts [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      set margin [$layer getPitch]
      dict lappend keepouts [$layer getName] [list [$mterm getName] \
        [expr {max([$box xMin] - $margin, [$die xMin])}] [expr {max([$box yMin] - $margin, [$die yMin])}] \
        [expr {min([$box xMax] + $margin, [$die xMax])}] [expr {min([$box yMax] + $margin, [$die yMax])}]]
    }
  }
}
set areas [dict create]
set in_notch {}
set on_pins {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[overlap $box $notch_x0 $notch_y0 $notch_x1 $notch_y1] > 0} {
    lappend in_notch $layer
  }
  if {[dict exists $keepouts $layer]} {
    foreach keepout [dict get $keepouts $layer] {
      if {[overlap $box {*}[lrange $keepout 1 4]] > 0} {
        lappend on_pins [lindex $keepout 0]
      }
    }
  }
  dict set areas $layer [expr {([dict exists $areas $layer] ? [dict get $areas $layer] : 0.0) + double([$box getDX]) * [$box getDY]}]
}
if {[llength $in_notch]} {
  miss "obstructions reach into the notch on [llength [lsort -unique $in_notch]] layers: [lsort -unique $in_notch]"
}
if {[llength $on_pins]} {
  miss "obstructions come within a pitch of [llength [lsort -unique $on_pins]] pins: [lrange [lsort -unique $on_pins] 0 4]"
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name [$layer getName]
  set expected $die_area
  if {[dict exists $keepouts $name]} {
    foreach keepout [dict get $keepouts $name] {
      lassign $keepout pin x0 y0 x1 y1
      set notch_part [expr {max(0, min($x1, $notch_x1) - max($x0, $notch_x0)) * double(max(0, min($y1, $notch_y1) - max($y0, $notch_y0)))}]
      set expected [expr {$expected - double($x1 - $x0) * ($y1 - $y0) + $notch_part}]
    }
  }
  if {![dict exists $areas $name]} {
    miss "no obstruction on $name"
  } elseif {abs([dict get $areas $name] - $expected) > 1.0} {
    miss [format "obstruction on %s covers %.3f um2, the L less the pins' clearance %.3f um2" $name \
      [expr {[dict get $areas $name] / $micron / $micron}] [expr {$expected / $micron / $micron}]]
  }
}
puts [format "check_views: abstract %.3f x %.3f um, notch %.3f x %.3f um free, %d obstructed layers" \
  [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}] \
  [expr {double($notch_x1 - $notch_x0) / $micron}] [expr {double($notch_y1 - $notch_y0) / $micron}] [dict size $areas]]

# Name the edge that a pin shape touches: the four outer edges and the
# notch's two inner edges
proc pin_side {box} {
  global die notch_x0 notch_y0
  lassign $box layer x0 y0 x1 y1
  if {$x0 == [$die xMin]} { return west }
  if {$y0 == [$die yMin]} { return south }
  if {$x1 == [$die xMax] && $y1 <= $notch_y0} { return east }
  if {$y1 == [$die yMax] && $x1 <= $notch_x0} { return north }
  if {$x1 == $notch_x0 && $y0 >= $notch_y0} { return notch_vertical }
  if {$y1 == $notch_y0 && $x0 >= $notch_x0} { return notch_horizontal }
  return inside
}

# Pins of the abstract against the netlist's ports and the database's pins
set lef_pins [dict create]
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set boxes [lsort $boxes]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $name [$mterm getSigType] [lsort -unique [lmap box $boxes {lindex $box 0}]] [llength $boxes]
    if {![dict exists $ports $name] || [lindex [dict get $ports $name] 1] ne [$mterm getSigType]} {
      miss "abstract supply pin $name is no [$mterm getSigType] port of the database"
    }
    continue
  }
  if {![dict exists $netlist_ports $name]} {
    miss "abstract pin $name is no port of the netlist"
    continue
  }
  set direction [string tolower [$mterm getIoType]]
  if {$direction ne [dict get $netlist_ports $name]} {
    miss "abstract pin $name is $direction, the netlist's port [dict get $netlist_ports $name]"
  }
  if {[llength $boxes] != 1} {
    miss "abstract pin $name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set side [pin_side $box]
  if {$side eq "inside"} {
    miss "abstract pin $name at $box touches no edge of the L"
  }
  if {![dict exists $ports $name] || [lindex [dict get $ports $name] 2] ne $boxes} {
    miss "abstract pin $name $box differs from the database's [expr {[dict exists $ports $name] ? [lindex [dict get $ports $name] 2] : "none"}]"
  }
  dict set lef_pins $name [list [lindex $box 0] $side [expr {([lindex $box 1] + [lindex $box 3]) / 2}] [expr {([lindex $box 2] + [lindex $box 4]) / 2}]]
}
foreach name [dict keys $netlist_ports] {
  if {![dict exists $lef_pins $name]} {
    miss "netlist port $name has no pin in the abstract"
  }
}
foreach {name type layers shapes} $supplies {
  puts "check_views: supply pin $name ($type), $shapes shapes on [join $layers]"
}
if {![llength $supplies]} {
  miss "abstract has no supply pins"
}

# Every bus lies on one layer and one edge, its bits in order along the edge
set groups [dict create]
dict for {name pin} $lef_pins {
  set base $name
  regexp {^(.*)\[\d+\]$} $name -> base
  dict lappend groups $base $name
}
foreach base [lsort [dict keys $groups]] {
  set names [dict get $groups $base]
  set layers [lsort -unique [lmap name $names {lindex [dict get $lef_pins $name] 0}]]
  set sides [lsort -unique [lmap name $names {lindex [dict get $lef_pins $name] 1}]]
  if {[llength $layers] != 1 || [llength $sides] != 1} {
    miss "$base lies on layers $layers and edges $sides"
    continue
  }
  set order ""
  if {[dict exists $buses $base]} {
    lassign [dict get $buses $base] msb lsb
    set axis [expr {$sides in {west east notch_vertical} ? 3 : 2}]
    set low [expr {min($msb, $lsb)}]
    set high [expr {max($msb, $lsb)}]
    set previous ""
    set direction 0
    for {set bit $low} {$bit <= $high} {incr bit} {
      set position [lindex [dict get $lef_pins "$base\[$bit\]"] $axis]
      if {$previous ne ""} {
        set step [expr {$position > $previous ? 1 : ($position < $previous ? -1 : 0)}]
        if {$step == 0 || ($direction != 0 && $step != $direction)} {
          miss "$base\[$bit\] breaks the bit order along the $sides edge"
          break
        }
        set direction $step
      }
      set previous $position
    }
    set order [format ", bits %d to %d %s" $low $high [expr {$direction > 0 ? "upward" : "downward"}]]
    if {$axis == 2} {
      set order [format ", bits %d to %d %s" $low $high [expr {$direction > 0 ? "eastward" : "westward"}]]
    }
  }
  puts "check_views: pins $base, [llength $names] on $layers at the $sides edge$order"
}
puts "check_views: abstract pins [dict size $lef_pins] signal and [expr {[llength $supplies] / 4}] supply, netlist [dict size $netlist_ports] ports"

# Every signal pin is centred on a track of its layer. A mirrored copy keeps
# them on track when it is placed off the grid by the shift printed here.
set residues [dict create]
dict for {name pin} $lef_pins {
  lassign $pin layer side x y
  set grid [$layout findTrackGrid [[$layout_db getTech] findLayer $layer]]
  if {$side in {west east notch_vertical}} {
    lassign [$grid getGridPatternY 0] origin count step
    set position $y
    set extent [$die dy]
  } else {
    lassign [$grid getGridPatternX 0] origin count step
    set position $x
    set extent [$die dx]
  }
  if {($position - $origin) % $step != 0} {
    miss "pin $name at [expr {double($position) / $micron}] um is off the $layer tracks"
  }
  dict set residues $layer [list $step [expr {($extent - 2 * $origin) % $step}]]
}
dict for {layer entry} $residues {
  lassign $entry step shift
  puts [format "check_views: %s pins on track, pitch %.3f um, a mirrored copy on track with a shift of %.3f um" \
    $layer [expr {double($step) / $micron}] [expr {double($shift) / $micron}]]
}

# The kit's technology LEF has no antenna rules, so a pin needs no antenna
# figures. Should rules appear, every pin must state them.
set handle [open $::env(TECH_LEF)]
set rules [regexp -all -line {^\s*ANTENNA\w+} [read $handle]]
close $handle
set handle [open $out/$design.lef]
set figures [regexp -all -line {^\s*ANTENNA\w+} [read $handle]]
close $handle
if {$rules && $figures < [dict size $lef_pins]} {
  miss "the technology LEF has $rules antenna rules but the abstract only $figures antenna figures"
}
puts "check_views: $rules antenna rules in the technology LEF, $figures antenna figures in the abstract"

# Timing models: cell, pins, directions and checks of each mode and corner
foreach mode $modes {
  foreach corner [concat $corners [lmap corner $corners {format %s_min $corner}]] {
    set file $out/${design}_${mode}_$corner.lib
    if {[catch {read_liberty $file} message]} {
      miss "$file does not read: $message"
      continue
    }
    set library [sta::find_liberty ${design}_${mode}_$corner]
    if {$library eq "NULL"} {
      miss "$file holds no library ${design}_${mode}_$corner"
      continue
    }
    set cell [$library find_liberty_cell $design]
    if {$cell eq "NULL"} {
      miss "$file holds no cell $design"
      continue
    }
    set missing {}
    dict for {name direction} $netlist_ports {
      set port [$cell find_liberty_port $name]
      if {$port eq "NULL"} {
        lappend missing $name
      } elseif {[sta::liberty_port_direction $port] ne $direction} {
        miss "$mode $corner model pin $name is [sta::liberty_port_direction $port], the netlist's $direction"
      }
    }
    if {[llength $missing]} {
      miss "$mode $corner model lacks [llength $missing] pins: [lrange $missing 0 4]"
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set setup [regexp -all {timing_type\s*:\s*"?setup_rising} $text]
    set hold [regexp -all {timing_type\s*:\s*"?hold_rising} $text]
    set outputs [regexp -all {timing_type\s*:\s*"?rising_edge} $text]
    if {!$setup || !$hold || !$outputs} {
      miss "$mode $corner model has $setup setup, $hold hold and $outputs clock-to-output arcs"
    }
    puts "check_views: $mode model at $corner, $setup setup, $hold hold and $outputs clock-to-output arcs"
  }
}

# Parasitics: header and nets of each corner
set signal_nets 0
foreach net [$layout getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr signal_nets
  }
}
foreach corner $corners {
  set file $out/${design}_$corner.spef
  set handle [open $file]
  set name ""
  set nets 0
  while {[gets $handle line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      incr nets
    } elseif {$name eq "" && [string match {\*DESIGN *} $line]} {
      regexp {"([^"]*)"} $line -> name
    }
  }
  close $handle
  if {$name ne $design} {
    miss "$file has no *DESIGN \"$design\" header"
  }
  if {$nets < $signal_nets} {
    miss "$file holds $nets nets, the database $signal_nets signal nets with two pins or more"
  }
  puts "check_views: $corner SPEF, $nets nets for $signal_nets signal nets"
}

if {$failures} {
  fail "$failures problems in the views"
}
puts "check_views: PASS, abstract, models and parasitics in $out agree with $::env(VIEWS_DB)"
