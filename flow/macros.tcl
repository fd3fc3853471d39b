# Macro placement

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
lassign [core_notch $block] notch_x notch_y
set micron [$block getDbUnitsPerMicron]

# Return the one macro whose master and name match
proc macro_named {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances of $master_name match $pattern"
  }
  return [lindex $found 0]
}

# Place a macro by its lower left corner in database units. MY mirrors the
# macro so that its pins, on the left edge in R0, face east.
# place_macro puts the pins on tracks, which can push a flush macro a few
# nanometres past the core edge, so it is then stepped back by whole track
# pitches.
proc put_macro {inst x y orient} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set step 48
  place_macro -macro_name [$inst getName] -orientation $orient \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  set box [$inst getBBox]
  set dx 0
  set dy 0
  if {[$box yMax] > [$core yMax]} {
    set dy [expr {-$step * int(ceil(double([$box yMax] - [$core yMax]) / $step))}]
  } elseif {[$box yMin] < [$core yMin]} {
    set dy [expr {$step * int(ceil(double([$core yMin] - [$box yMin]) / $step))}]
  }
  if {[$box xMax] > [$core xMax]} {
    set dx [expr {-$step * int(ceil(double([$box xMax] - [$core xMax]) / $step))}]
  } elseif {[$box xMin] < [$core xMin]} {
    set dx [expr {$step * int(ceil(double([$core xMin] - [$box xMin]) / $step))}]
  }
  if {$dx || $dy} {
    lassign [$inst getLocation] old_x old_y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$old_x + $dx}] [expr {$old_y + $dy}]
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-40s %-3s at %8.3f %8.3f" [$inst getName] $orient \
    [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]]
}

set state0 [macro_named fakeram_256x128 *u_state0*]
set state1 [macro_named fakeram_256x128 *u_state1*]
set time0  [macro_named fakeram7_256x32 *u_time0*]
set time1  [macro_named fakeram7_256x32 *u_time1*]
set cells0 [macro_named fakeram7_256x34 *u_cells0*]
set cells1 [macro_named fakeram7_256x34 *u_cells1*]

set state_width  [[$state0 getMaster] getWidth]
set state_height [[$state0 getMaster] getHeight]
set time_height  [[$time0 getMaster] getHeight]
set cells_width  [[$cells0 getMaster] getWidth]
set cells_height [[$cells0 getMaster] getHeight]

# Bank 0 (even IDs) against the west edge, state on top, pins east. Bank 1
# (odd IDs) is a second column with pins west, so both face the prediction
# unit between them.
set predict_width [expr {70 * $micron}]
put_macro $state0 [$core xMin] [expr {[$core yMax] - $state_height}] MY
set state_y [[$state0 getBBox] yMin]

# Leave 12 M4 pitches between the time and state banks. Abutted, the state
# bank's lowest read data pin stood 48 nm above the time bank's M4
# obstruction, which covers the whole macro, and the router's access to it
# broke M4 spacing there in route-1 and route-2.
set bank_gap [expr {12 * 48}]
set time_y  [expr {$state_y - $bank_gap - $time_height}]
put_macro $time0  [$core xMin] $time_y MY
set bank1_x [expr {[$core xMin] + $state_width + $predict_width}]
put_macro $state1 $bank1_x $state_y R0
put_macro $time1  $bank1_x $time_y R0

# Cell lists at the north edge between the columns, pins facing each other
# over the cell walker. The channels to the banks carry the banks' pins.
set bank_channel [expr {14 * $micron}]
set cells_y [expr {[$core yMax] - $cells_height}]
put_macro $cells0 [expr {[$core xMin] + $state_width + $bank_channel}] $cells_y MY
put_macro $cells1 [expr {$bank1_x - $bank_channel - $cells_width}] $cells_y R0

# Queue nodes in node order, taken from the index in the instance name
set nodes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
    if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
      error "macros: no node index in [$inst getName]"
    }
    lappend nodes [list $index $inst]
  }
}
set nodes [lmap entry [lsort -integer -index 0 $nodes] {lindex $entry 1}]
puts "macros: [llength $nodes] queue nodes"

# Nodes stand in pairs, the even one mirrored, so that both face one
# channel that holds their logic. Pairs abut back to back.
set node_width  [[[lindex $nodes 0] getMaster] getWidth]
set node_height [[[lindex $nodes 0] getMaster] getHeight]
set node_channel [expr {9 * $micron}]
set pair_width [expr {2 * $node_width + $node_channel}]

# The chain runs east along the south edge from node 0, clear of the ring
# pins and ring stage at the southwest corner, then turns north against the
# east edge of the south wing, below the mesh port's band.
set ring_strip [expr {16 * $micron}]
set south_pairs 5
set east_x [expr {[$core xMax] - $pair_width}]
set east_y [expr {[$core yMin] + 24 * $micron}]
set index 0
foreach {even odd} $nodes {
  set pair [expr {$index / 2}]
  if {$pair < $south_pairs} {
    set x [expr {[$core xMin] + $ring_strip + $pair * $pair_width}]
    set y [$core yMin]
  } else {
    set x $east_x
    set y [expr {$east_y + ($pair - $south_pairs) * $node_height}]
  }
  put_macro $even $x $y MY
  put_macro $odd [expr {$x + $node_width + $node_channel}] $y R0
  incr index 2
}
