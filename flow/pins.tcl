# Pin placement

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
lassign [die_notch $block] inner_x inner_y box_x box_y

# Return the ports that match a pattern, buses in bit order
proc ports_matching {block pattern} {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set bit 0
      regexp {\[(\d+)\]$} $name -> bit
      lappend found [list $bit $name $bterm]
    }
  }
  if {![llength $found]} {
    error "pins: no port matches $pattern"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 2}]
}

# Draw one pin on an edge of the die. The shape lies inside the die, against
# the edge, centred on a routing track of its layer.
proc put_pin {bterm layer_name edge position} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set half_width [expr {[$layer getWidth] / 2}]
  set depth [expr {4 * [$layer getPitch]}]
  lassign $position x y
  switch $edge {
    west  { set box [list $x [expr {$y - $half_width}] [expr {$x + $depth}] [expr {$y + $half_width}]] }
    east  { set box [list [expr {$x - $depth}] [expr {$y - $half_width}] $x [expr {$y + $half_width}]] }
    south { set box [list [expr {$x - $half_width}] $y [expr {$x + $half_width}] [expr {$y + $depth}]] }
    north { set box [list [expr {$x - $half_width}] [expr {$y - $depth}] [expr {$x + $half_width}] $y] }
  }
  foreach old [$bterm getBPins] { odb::dbBPin_destroy $old }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer {*}$box
  $pin setPlacementStatus FIRM
}

# Snap a coordinate to the nearest track of a layer
proc on_track {layer_name axis value} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$axis eq "x"} {
    set origin [lindex [$grid getGridPatternX 0] 0]
    set step [lindex [$grid getGridPatternX 0] 2]
  } else {
    set origin [lindex [$grid getGridPatternY 0] 0]
    set step [lindex [$grid getGridPatternY 0] 2]
  }
  return [expr {$origin + round(double($value - $origin) / $step) * $step}]
}

# Place a row of pins along an edge, from a start in steps of a pitch
proc put_row {ports layer_name edge fixed start pitch} {
  set position $start
  set count 0
  foreach bterm $ports {
    if {$edge in {west east}} {
      put_pin $bterm $layer_name $edge [list $fixed [on_track $layer_name y $position]]
    } else {
      put_pin $bterm $layer_name $edge [list [on_track $layer_name x $position] $fixed]
    }
    set position [expr {$position + $pitch}]
    incr count
  }
  return $count
}

set micron [$block getDbUnitsPerMicron]
set corner_gap [expr {3 * $micron}]

# Mesh inbound on the notch's vertical inner edge, from the inner corner up
set mesh_in [concat [ports_matching $block mesh_in_valid] [ports_matching $block mesh_in_ready] \
  [ports_matching $block {mesh_in_data\[*\]}]]
set pitch [expr {9 * 48}]
set placed [put_row $mesh_in M4 east $inner_x [expr {$inner_y + $corner_gap}] $pitch]
puts "pins: $placed mesh_in ports on the notch's vertical edge"

# Mesh outbound on the notch's horizontal inner edge, from the inner corner east
set mesh_out [concat [ports_matching $block mesh_out_valid] [ports_matching $block mesh_out_ready] \
  [ports_matching $block {mesh_out_data\[*\]}]]
set pitch [expr {8 * 48}]
set placed [put_row $mesh_out M5 north $inner_y [expr {$inner_x + $corner_gap}] $pitch]
puts "pins: $placed mesh_out ports on the notch's horizontal edge"

# Ring input, clock and reset on the west edge, below the bank 0 column
set ring_in [concat [ports_matching $block {ring_in_data\[*\]}] [ports_matching $block ring_clk] \
  [ports_matching $block ring_rst_n] [ports_matching $block ring_in_valid]]
set pitch [expr {12 * 48}]
set placed [put_row $ring_in M4 west [$die xMin] [expr {[$die yMin] + 4 * $micron}] $pitch]
puts "pins: $placed ring input ports on the west edge"

# Ring output on the east edge of the south wing, below the queue column
set ring_out [concat [ports_matching $block ring_out_valid] [ports_matching $block {ring_out_data\[*\]}]]
set placed [put_row $ring_out M4 east [$die xMax] [expr {[$die yMin] + 4 * $micron}] $pitch]
puts "pins: $placed ring output ports on the east edge"

# Core clock, reset, scan and test on the south edge, centred
set south [concat [ports_matching $block {scan_in\[*\]}] [ports_matching $block scan_enable] \
  [ports_matching $block test_mode] [ports_matching $block clk] [ports_matching $block rst_n] \
  [ports_matching $block {scan_out\[*\]}]]
set pitch [expr {24 * 48}]
set start [expr {([$die xMin] + [$die xMax]) / 2 - [llength $south] * $pitch / 2}]
set placed [put_row $south M5 south [$die yMin] $start $pitch]
puts "pins: $placed clock, reset, scan and test ports on the south edge"

# Every port must have a pin
set missing {}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]] && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "pins: ports left without a pin: $missing"
}
