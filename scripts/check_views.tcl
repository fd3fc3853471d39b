# Hand-off view check

source flow/geometry.tcl

set design dmd_engine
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
set views [list $out/$design.lef $out/$design.gds $out/$design.v $out/${design}_func.sdc]
foreach corner {slow fast} {
  lappend views $out/${design}_$corner.lib $out/${design}_$corner.spef
}
foreach file [concat [list $::env(VIEWS_DB) $::env(TECH_LEF)] $views] {
  if {![file exists $file] || [file size $file] == 0} {
    fail "missing or empty $file"
  }
}
puts "check_views: [llength $views] views present in $out"

# Outline and ports of the final database
set layout_db [odb::dbDatabase_create]
odb::read_db $layout_db $::env(VIEWS_DB)
set layout [[$layout_db getChip] getBlock]
set micron [$layout getDbUnitsPerMicron]
set die [$layout getDieArea]
lassign [die_notch $layout] notch_x0 notch_y0 notch_x1 notch_y1
set die_area [expr {double([$die dx]) * [$die dy] - double($notch_x1 - $notch_x0) * ($notch_y1 - $notch_y0)}]
set ports [dict create]
foreach bterm [$layout getBTerms] {
  dict set ports [$bterm getName] [list [$bterm getIoType] [$bterm getSigType]]
}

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

# Every routing layer is obstructed over the L and nowhere in the notch
set areas [dict create]
set in_notch {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set x0 [expr {max([$box xMin], $notch_x0)}]
  set y0 [expr {max([$box yMin], $notch_y0)}]
  set x1 [expr {min([$box xMax], $notch_x1)}]
  set y1 [expr {min([$box yMax], $notch_y1)}]
  if {$x1 > $x0 && $y1 > $y0} {
    lappend in_notch $layer
  }
  dict set areas $layer [expr {([dict exists $areas $layer] ? [dict get $areas $layer] : 0.0) + double([$box getDX]) * [$box getDY]}]
}
if {[llength $in_notch]} {
  miss "obstructions reach into the notch on [llength [lsort -unique $in_notch]] layers: [lsort -unique $in_notch]"
}
set routing_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  incr routing_layers
  set name [$layer getName]
  if {![dict exists $areas $name]} {
    miss "no obstruction on $name"
  } elseif {abs([dict get $areas $name] - $die_area) > 1.0} {
    miss [format "obstruction on %s covers %.1f um2, the L %.1f um2" $name \
      [expr {[dict get $areas $name] / $micron / $micron}] [expr {$die_area / $micron / $micron}]]
  }
}
puts [format "check_views: abstract %.3f x %.3f um, notch %.3f x %.3f um, %d obstructed layers" \
  [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}] \
  [expr {double($notch_x1 - $notch_x0) / $micron}] [expr {double($notch_y1 - $notch_y0) / $micron}] [dict size $areas]]

# Pins of the abstract against the database's ports
set signal_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {![dict exists $ports $name]} {
    miss "abstract pin $name is no port of the database"
    continue
  }
  if {[$mterm getIoType] ne [lindex [dict get $ports $name] 0]} {
    miss "abstract pin $name is [$mterm getIoType], the port [lindex [dict get $ports $name] 0]"
  }
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend signal_pins $name [string tolower [$mterm getIoType]]
  }
}
if {[llength [$master getMTerms]] != [dict size $ports]} {
  miss "abstract has [llength [$master getMTerms]] pins, the database [dict size $ports] ports"
}
puts "check_views: abstract pins [llength [$master getMTerms]], signal pins [expr {[llength $signal_pins] / 2}]"

# Timing models: cell, pins, directions and checks
foreach corner {slow fast} {
  set file $out/${design}_$corner.lib
  read_liberty $file
  set library [sta::find_liberty ${design}_$corner]
  if {$library eq "NULL"} {
    miss "$file holds no library ${design}_$corner"
    continue
  }
  set cell [$library find_liberty_cell $design]
  if {$cell eq "NULL"} {
    miss "$file holds no cell $design"
    continue
  }
  set missing {}
  foreach {name direction} $signal_pins {
    set port [$cell find_liberty_port $name]
    if {$port eq "NULL"} {
      lappend missing $name
    } elseif {[sta::liberty_port_direction $port] ne $direction} {
      miss "$corner model pin $name is [sta::liberty_port_direction $port], the abstract's $direction"
    }
  }
  if {[llength $missing]} {
    miss "$corner model lacks [llength $missing] pins: [lrange $missing 0 4]"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set setup [regexp -all {timing_type\s*:\s*setup_rising} $text]
  set hold [regexp -all {timing_type\s*:\s*hold_rising} $text]
  set outputs [regexp -all {timing_type\s*:\s*rising_edge} $text]
  if {!$setup || !$hold || !$outputs} {
    miss "$corner model has $setup setup, $hold hold and $outputs clock-to-output arcs"
  }
  puts "check_views: $corner model, $setup setup, $hold hold and $outputs clock-to-output arcs"
}

# Parasitics: header and nets of each corner
foreach corner {slow fast} {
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
  if {$nets == 0} {
    miss "$file holds no nets"
  }
  puts "check_views: $corner SPEF, $nets nets"
}

if {$failures} {
  fail "$failures problems in the views"
}
puts "check_views: PASS, views in $out agree with $::env(VIEWS_DB)"
