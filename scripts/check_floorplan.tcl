# Floorplan and scan check

source flow/geometry.tcl

# Inputs and targets
set results build/flow/results/asap7/dmd_engine/base
set placed_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results/3_place.odb"}]
set synth_file [expr {[info exists ::env(CHECK_SYNTH_DB)] ? $::env(CHECK_SYNTH_DB) : "$results/1_synth.odb"}]
set target_utilization 0.54
set utilization_tolerance 0.03
set placed_utilization_limit 0.70
set macro_clearance 14.0
set corner_clearance 20.0
set chain_count 16
set chain_spread 0.10

set failures 0
proc fail {message} {
  global failures
  puts "check: FAIL $message"
  incr failures
}
proc pass {message} {
  puts "check: ok   $message"
}

foreach file [list $placed_file $synth_file flow/config.mk] {
  if {![file exists $file]} {
    puts "check: FAIL missing input $file"
    exit 1
  }
}

puts "check: reading $placed_file"
read_db $placed_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
proc um {dbu} {
  global micron
  return [expr {double($dbu) / $micron}]
}

# Outline: an L whose notch is a third of the width and two fifths of the height
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
if {[catch {die_notch $block} notch]} {
  fail "die outline: $notch"
  exit 1
}
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
set notch_width [um [expr {$notch_x1 - $notch_x0}]]
set notch_height [um [expr {$notch_y1 - $notch_y0}]]
if {abs($notch_width - $width / 3.0) > 0.3 || abs($notch_height - 2.0 * $height / 5.0) > 0.3} {
  fail "notch $notch_width x $notch_height um in a box of $width x $height um"
} else {
  pass "L outline $width x $height um, notch $notch_width x $notch_height um"
}

# Return whether two boxes {x0 y0 x1 y1} overlap with positive area
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc box_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# Empty notch
set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [box_of [$inst getBBox]] $notch]} {
    lappend inside [$inst getName]
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[overlaps [box_of $wire] $notch]} {
        lappend inside "[$net getName] special wire"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [$wire getGeometry]
    foreach shape $shapes {
      if {[overlaps [box_of $shape] $notch]} {
        lappend inside "[$net getName] wire"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps [box_of $box] $notch]} {
        lappend inside "pin [$bterm getName]"
      }
    }
  }
}
if {[llength $inside]} {
  fail "[llength $inside] objects in the notch: [lrange $inside 0 4]"
} else {
  pass "nothing placed or routed in the notch"
}

set covered 0
foreach blockage [$block getBlockages] {
  set box [box_of [$blockage getBBox]]
  if {![$blockage isSoft] && [lindex $box 0] <= $notch_x0 && [lindex $box 1] <= $notch_y0 &&
      [lindex $box 2] >= $notch_x1 && [lindex $box 3] >= $notch_y1} {
    set covered 1
  }
}
if {!$covered} {
  fail "no placement blockage covers the notch"
}
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [box_of [$obstruction getBBox]]
  if {[lindex $box 0] <= $notch_x0 && [lindex $box 1] <= $notch_y0 &&
      [lindex $box 2] >= $notch_x1 && [lindex $box 3] >= $notch_y1} {
    lappend blocked [[[$obstruction getBBox] getTechLayer] getName]
  }
}
set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
    lappend open_layers [$layer getName]
  }
}
if {[llength $open_layers]} {
  fail "notch open to routing on [join $open_layers]"
} elseif {$covered} {
  pass "notch blocked for placement and on every routing layer"
}

# Core edges of the L, each as {orientation position from to}
set core [$block getCoreArea]
lassign [core_notch $block] core_notch_x core_notch_y
set edges [list \
  [list x [$core xMin] [$core yMin] [$core yMax]] \
  [list y [$core yMin] [$core xMin] [$core xMax]] \
  [list x [$core xMax] [$core yMin] $core_notch_y] \
  [list y [$core yMax] [$core xMin] $core_notch_x] \
  [list x $core_notch_x $core_notch_y [$core yMax]] \
  [list y $core_notch_y $core_notch_x [$core xMax]]]

# Macros: orientation, grid, clearance from the core edges and the notch corner
set grid [$tech getManufacturingGrid]
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
set bad_macros 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "$name is turned ([$inst getOrient]); only R0 and MY keep its pins on a vertical edge"
    incr bad_macros
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "$name is off the manufacturing grid"
    incr bad_macros
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed"
    incr bad_macros
  }
  foreach edge $edges {
    lassign $edge axis position from to
    if {$axis eq "x"} {
      if {[$box yMax] <= $from || [$box yMin] >= $to} continue
      set gap [expr {min(abs([$box xMin] - $position), abs([$box xMax] - $position))}]
    } else {
      if {[$box xMax] <= $from || [$box xMin] >= $to} continue
      set gap [expr {min(abs([$box yMin] - $position), abs([$box yMax] - $position))}]
    }
    if {[um $gap] >= 0.27 && [um $gap] < $macro_clearance} {
      fail "$name stands [um $gap] um from a core edge, neither flush nor $macro_clearance um clear"
      incr bad_macros
    }
  }
  set dx [expr {max(0, max([$box xMin] - $core_notch_x, $core_notch_x - [$box xMax]))}]
  set dy [expr {max(0, max([$box yMin] - $core_notch_y, $core_notch_y - [$box yMax]))}]
  if {[um [expr {hypot($dx, $dy)}]] < $corner_clearance} {
    fail "$name is within $corner_clearance um of the notch's inner corner"
    incr bad_macros
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps [box_of $box] [box_of [$other getBBox]]]} {
      fail "$name overlaps [$other getName]"
      incr bad_macros
    }
  }
}
if {!$bad_macros} {
  pass "[llength $macros] macros fixed, unturned, on grid and clear of edges and the inner corner"
}

# Utilization: cells at synthesis plus macros over the core, then as placed
set core_area [expr {[um [$core dx]] * [um [$core dy]] - \
  [um [expr {[$core xMax] - $core_notch_x}]] * [um [expr {[$core yMax] - $core_notch_y}]]}]

set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_file
set synth_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" && ![$master isFiller]} {
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set sizing [expr {($synth_area + $macro_area) / $core_area}]
set placed [expr {($placed_area + $macro_area) / $core_area}]
set summary [format "core %.0f um2, macros %.0f um2, cells %.0f um2 at synthesis and %.0f um2 placed" \
  $core_area $macro_area $synth_area $placed_area]
puts "check: $summary"
if {abs($sizing - $target_utilization) > $utilization_tolerance} {
  fail [format "utilization at synthesis %.1f%%, sized for %.0f%%" [expr {100 * $sizing}] [expr {100 * $target_utilization}]]
} else {
  pass [format "utilization at synthesis %.1f%%" [expr {100 * $sizing}]]
}
if {$placed > $placed_utilization_limit} {
  fail [format "utilization as placed %.1f%%, over %.0f%%" [expr {100 * $placed}] [expr {100 * $placed_utilization_limit}]]
} else {
  pass [format "utilization as placed %.1f%%" [expr {100 * $placed}]]
}

# Pins: side, layer and order
proc pin_center {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    return {}
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
}

# Check that ports lie on one edge, in order along it when asked
proc check_side {label names axis position {ordered 0}} {
  global micron
  set previous ""
  set bad 0
  foreach name $names {
    set pin [pin_center $name]
    if {![llength $pin]} {
      fail "$name has no pin"
      incr bad
      continue
    }
    lassign $pin x y x0 y0 x1 y1 layer
    set on_edge [expr {$axis eq "x" ? ($x0 == $position || $x1 == $position) : ($y0 == $position || $y1 == $position)}]
    if {!$on_edge} {
      fail "$name is not on the $label edge"
      incr bad
    }
    set along [expr {$axis eq "x" ? $y : $x}]
    if {$ordered && $previous ne "" && $along <= $previous} {
      fail "$name is out of order on the $label edge"
      incr bad
    }
    set previous $along
  }
  if {!$bad} {
    pass "[llength $names] pins on the $label edge[expr {$ordered ? ", in order" : ""}]"
  }
}

proc bus {prefix width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$prefix\[$bit\]"
  }
  return $names
}

check_side "notch's vertical" [concat mesh_in_valid mesh_in_ready [bus mesh_in_data 128]] x $notch_x0 1
check_side "notch's horizontal" [concat mesh_out_valid mesh_out_ready [bus mesh_out_data 128]] y $notch_y0 1
check_side west [concat ring_clk ring_rst_n ring_in_valid [bus ring_in_data 32]] x [$die xMin]
check_side east [concat ring_out_valid [bus ring_out_data 32]] x [$die xMax]
check_side south [concat clk rst_n scan_enable test_mode [bus scan_in 16] [bus scan_out 16]] y [$die yMin]

set first_mesh_in [pin_center mesh_in_valid]
set first_mesh_out [pin_center mesh_out_valid]
if {[llength $first_mesh_in] && [um [expr {[lindex $first_mesh_in 1] - $notch_y0}]] > 10.0} {
  fail "mesh_in_valid is not at the notch's inner corner"
}
if {[llength $first_mesh_out] && [um [expr {[lindex $first_mesh_out 0] - $notch_x0}]] > 10.0} {
  fail "mesh_out_valid is not at the notch's inner corner"
}

# Routing layers: the flow's top layer, signal pins and wires, supply pins
set config [open flow/config.mk]
set settings [read $config]
close $config
if {![regexp -line {^export\s+MAX_ROUTING_LAYER\s*=\s*(\S+)} $settings -> top_layer]} {
  fail "flow/config.mk sets no MAX_ROUTING_LAYER"
  set top_layer M7
} elseif {$top_layer ne "M7"} {
  fail "the flow routes up to $top_layer, not M7"
} else {
  pass "the flow routes signals up to M7"
}
set top_level [[$tech findLayer M7] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  set kind [[$bterm getNet] getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$kind in {POWER GROUND}} {
        if {[$layer getName] ne "M9"} {
          lappend high "supply pin [$bterm getName] on [$layer getName]"
        }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend high "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getGeometry] {
    if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
      lappend high "[$net getName] routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}
if {[llength $high]} {
  fail "[llength $high] pins or wires on the wrong layer: [lrange $high 0 4]"
} else {
  pass "signal pins and wires within M1 to M7, supply pins on M9"
}

# Scan chains: trace each from scan_in through SI pins and lockup latches
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Follow a net through buffers and inverters to the next SI or latch D pin
proc next_stage {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[lsearch -exact $seen $net] >= 0} continue
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
        return $iterm
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return ""
}

set scan_in_net [[$block findBTerm "scan_in\[0\]"] getNet]
if {$scan_in_net eq "NULL" || [next_stage $scan_in_net] eq ""} {
  puts "check: note the scan chains are not stitched in this database"
} else {
  set lengths {}
  set chain_faults 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set last_root ""
    set latch_between 0
    while {1} {
      set stage [next_stage $net]
      if {$stage eq ""} break
      set inst [$stage getInst]
      set root [clock_root [$inst findITerm CLK]]
      if {[string match DLL* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm Q] getNet]
        set latch_between 1
        continue
      }
      if {$last_root ne "" && $last_root ne $root && !$latch_between} {
        fail "chain $chain passes from $last_root to $root at [$inst getName] without a lockup latch"
        incr chain_faults
      }
      set last_root $root
      set latch_between 0
      set last $inst
      incr length
      set net [[$inst findITerm QN] getNet]
      if {$length > 100000} break
    }
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set reaches 0
    if {$net ne "NULL"} {
      set queue [list $net]
      while {[llength $queue] && !$reaches} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$current eq $out_net} {
          set reaches 1
        }
        foreach iterm [$current getITerms] {
          set master [[[$iterm getInst] getMaster] getName]
          if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
            lappend queue [[[$iterm getInst] findITerm Y] getNet]
          }
        }
      }
    }
    if {!$reaches} {
      fail "chain $chain does not reach scan_out\[$chain\]"
      incr chain_faults
    }
    if {$last ne "" && [string match *sync*stage1* [$last getName]]} {
      fail "chain $chain ends on the synchronizer stage [$last getName]"
      incr chain_faults
    }
    lappend lengths $length
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$shortest == 0 || $longest > (1.0 + $chain_spread) * $shortest} {
    fail "chain lengths $shortest to $longest are not within [expr {int(100 * $chain_spread)}]%"
  } elseif {!$chain_faults} {
    pass "$chain_count chains of $shortest to $longest flops, ends and crossings clean"
  }
}

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: all passed"
