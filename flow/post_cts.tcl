# Repair after the clock tree

set block [ord::get_db_block]
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::macro_boxes [$inst getBBox]
  }
}
# Whether a straight segment overlaps a macro
proc segment_blocked {x0 y0 x1 y1} {
  foreach box $::macro_boxes {
    if {min($x0, $x1) < [$box xMax] && max($x0, $x1) > [$box xMin]
        && min($y0, $y1) < [$box yMax] && max($y0, $y1) > [$box yMin]} {
      return 1
    }
  }
  return 0
}
# Whether both L-shaped routes between two points cross a macro
proc macro_between {x0 y0 x1 y1} {
  set first [expr {[segment_blocked $x0 $y0 $x1 $y0] || [segment_blocked $x1 $y0 $x1 $y1]}]
  set second [expr {[segment_blocked $x0 $y0 $x0 $y1] || [segment_blocked $x0 $y1 $x1 $y1]}]
  return [expr {$first && $second}]
}

# Branch buffers across a macro from their loads. The tree builder puts a
# branch point that falls on a macro beside the macro, and its loads may
# then stand on the far side. In release-1.1 the time bank u_store.u_time1
# stood under such points: clkbuf_7_53__f_clk stood west of it with all ten
# of its leaf buffers east of it (routed net 28.9 fF, where 7_52's took
# 8.5 fF; 164 to 183 ps of slew at the leaves, and its 110 registers the
# tree's latest, 50 ps after the mean); clkbuf_7_57__f_clk had one leaf
# 31 um away across the state bank beside it (14 registers 33 ps late); and
# clkbuf_7_54__f_clk had six of its eight leaves, and clkbuf_4_6_0_clk one
# of its loads, across the time bank (the latest registers at FF).
#
# First, a buffer with more than half of its loads across a macro moves to
# the middle of those loads. Then each load still across a macro from its
# driver is hung on the nearest buffer of the same level of the same tree
# that it has no macro between, if that one is nearer and drives fewer than
# 14 loads.
proc branch_level {name} {
  if {[regexp {^clkbuf_(\d+)_\d+_(?:_f|\d+)_(.+)$} $name -> level tree]} {
    return "$tree $level"
  }
  return ""
}
proc branch_loads {output} {
  set loads {}
  foreach sink [[$output getNet] getITerms] {
    if {[$sink getIoType] ne "INPUT" || [string match clkload* [[$sink getInst] getName]]} {
      continue
    }
    lappend loads $sink
  }
  return $loads
}
set branches {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clkbuf_leaf_* $name] || [branch_level $name] eq ""} {
    continue
  }
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL"} {
    continue
  }
  lappend branches $inst
}
set moved_branches 0
foreach inst $branches {
  set output [$inst findITerm Y]
  lassign [$output getAvgXY] ok x0 y0
  set loads [branch_loads $output]
  set across 0
  set sum_x 0
  set sum_y 0
  foreach sink $loads {
    lassign [$sink getAvgXY] ok x1 y1
    if {[macro_between $x0 $y0 $x1 $y1]} {
      incr across
      incr sum_x $x1
      incr sum_y $y1
    }
  }
  if {$across == 0 || 2 * $across <= [llength $loads]} {
    continue
  }
  set x [expr {$sum_x / $across}]
  set y [expr {$sum_y / $across}]
  if {[segment_blocked $x $y $x $y]} {
    puts "post_cts: [$inst getName] has most loads across a macro, but their middle is on a macro"
    continue
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  puts [format "post_cts: %s moved %.1f um to the middle of its %d of %d loads across a macro" \
    [$inst getName] [expr {(abs($x - $x0) + abs($y - $y0)) / 1000.0}] $across [llength $loads]]
  incr moved_branches
}
set moved_loads 0
foreach inst $branches {
  set output [$inst findITerm Y]
  set level [branch_level [$inst getName]]
  foreach sink [branch_loads $output] {
    lassign [$output getAvgXY] ok x0 y0
    lassign [$sink getAvgXY] ok x1 y1
    if {![macro_between $x0 $y0 $x1 $y1]} {
      continue
    }
    set best ""
    set best_distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    foreach other $branches {
      if {$other eq $inst || [branch_level [$other getName]] ne $level} {
        continue
      }
      set other_output [$other findITerm Y]
      lassign [$other_output getAvgXY] ok x2 y2
      set distance [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      if {$distance < $best_distance && [llength [branch_loads $other_output]] < 14
          && ![macro_between $x2 $y2 $x1 $y1]} {
        set best $other_output
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts "post_cts: no buffer of level $level on the side of [[$sink getInst] getName]"
      continue
    }
    puts [format "post_cts: %s from %s to %s, %.1f um away" [[$sink getInst] getName] \
      [$inst getName] [[$best getInst] getName] [expr {$best_distance / 1000.0}]]
    set target [$best getNet]
    $sink disconnect
    $sink connect $target
    incr moved_loads
  }
}
puts "post_cts: moved $moved_branches branch buffers to their loads' side of a macro and $moved_loads loads to a branch on their side"

# Hang each detached clock gate on the nearest leaf buffer of its clock's
# register tree
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves $inst
  }
}
foreach gate $::detached_gates {
  lassign $gate gate_name clock_net
  set inst [$block findInst $gate_name]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    set output [$leaf findITerm Y]
    set net [$output getNet]
    if {![string match "*_${clock_net}_regs" [$net getName]] && ![string match "*_${clock_net}" [$net getName]]} {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "post_cts: no leaf buffer of $clock_net for $gate_name"
  }
  [$inst findITerm CLK] connect $best
}
puts "post_cts: hung [llength $::detached_gates] clock gates on register tree leaves"

# Move each sink that a macro parts from its leaf buffer to the nearest leaf
# of the same tree on its side. Sink clustering does not see the macros, so
# such a leaf net is routed over or round the macro (close-3: a flop 21 um
# east of its buffer across a state bank took 110 um of wire, 71 ps of slew
# at TT against 60 ps, and was the tree's latest sink).
# Leaf buffers by tree: the leaf net's name without its number
set leaf_outputs [dict create]
foreach leaf $leaves {
  set output [$leaf findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || ![regexp {^clknet_leaf_\d+_(.*)$} [$net getName] -> tree]} {
    continue
  }
  dict lappend leaf_outputs $tree $output
}
set moved_sinks 0
dict for {tree outputs} $leaf_outputs {
  foreach output $outputs {
    lassign [$output getAvgXY] ok x0 y0
    foreach sink [[$output getNet] getITerms] {
      if {[$sink getIoType] ne "INPUT" || [string match clkload* [[$sink getInst] getName]]} {
        continue
      }
      lassign [$sink getAvgXY] ok x1 y1
      if {![macro_between $x0 $y0 $x1 $y1]} {
        continue
      }
      set best ""
      set best_distance 0
      foreach other $outputs {
        if {$other eq $output} {
          continue
        }
        lassign [$other getAvgXY] ok x2 y2
        set distance [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        if {($best eq "" || $distance < $best_distance) && ![macro_between $x2 $y2 $x1 $y1]} {
          set best $other
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        puts "post_cts: no leaf of $tree on the side of [[$sink getInst] getName]"
        continue
      }
      puts [format "post_cts: %s from %s to %s, %.1f um away" [[$sink getInst] getName] \
        [[$output getInst] getName] [[$best getInst] getName] [expr {$best_distance / 1000.0}]]
      set target [$best getNet]
      $sink disconnect
      $sink connect $target
      incr moved_sinks
    }
  }
}
puts "post_cts: moved $moved_sinks clock sinks to a leaf on their side of a macro"

# Read the constraints again now that the tree is built, so that port
# delays count from the mean clock arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Hang each SRAM access gate on the tree net that brings its SRAM clock pin
# nearest the registers' mean arrival at the slow corner, or a little after
# it. A gate on a leaf puts the SRAM clock a gate delay after the registers,
# which costs hold buffers on every SRAM input and setup on every SRAM
# output. Each gate is measured on its leaf net and on the three nets above
# it, all gates at one level at a time, and takes the level whose measured
# arrival is nearest 5 ps after the mean: a late gate can still be made
# faster by its flavour in the skew trims, an early one cannot be slowed.
# Release-1.1 moved each gate up until a prediction (the driver's arrival
# plus the gate's own delay) was at most 10 ps after the mean, which left
# out the wire to the higher driver: its SRAM pins ended from 30 ps before
# the mean to 24 ps after it. Moving each late gate up one level a round,
# tried first, loaded the upper nets with the gates' long wires and took
# the mean from 380 to 515 ps in ten rounds. A fourth level, tried next,
# misleads: with all 38 gates on the trunk's nets the mean rose to 398 ps,
# and the four gates that stayed there ended 27 to 55 ps earlier than
# measured once the others had left (SRAM pins from 322.5 ps at the end of
# the stage on release-1.1's placement; with three levels, 363.5 ps).
proc clock_arrival_ps {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    error "post_cts: no pin $pin_name"
  }
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  return [sta::time_sta_ui [dict get $times clk slow]]
}
set gate_aim 5.0
set gate_levels 4
# Each gate with its SRAM clock pin and the nets from its leaf up
set gates {}
foreach gate $::detached_gates {
  set inst [$block findInst [lindex $gate 0]]
  set clock_pin [$inst findITerm CLK]
  set gated_net [[$inst findITerm GCLK] getNet]
  set macro_pin ""
  foreach sink [$gated_net getITerms] {
    if {[[[$sink getInst] getMaster] isBlock]} {
      set macro_pin "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
    }
  }
  if {$macro_pin eq ""} {
    continue
  }
  set nets {}
  set net [$clock_pin getNet]
  while {$net ne "NULL" && [llength $nets] < $gate_levels} {
    lappend nets $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  lappend gates [list $clock_pin $macro_pin $nets]
}
# Measure every gate at each level
set offsets [lrepeat [llength $gates] {}]
for {set level 0} {$level < $gate_levels} {incr level} {
  foreach gate $gates {
    lassign $gate clock_pin macro_pin nets
    $clock_pin disconnect
    $clock_pin connect [lindex $nets [expr {min($level, [llength $nets] - 1)}]]
  }
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  for {set k 0} {$k < [llength $gates]} {incr k} {
    lassign [lindex $gates $k] clock_pin macro_pin nets
    if {$level < [llength $nets]} {
      lset offsets $k [concat [lindex $offsets $k] [expr {[clock_arrival_ps $macro_pin] - $mean}]]
    }
  }
  puts [format "post_cts: SRAM access gates %d levels above their leaves, mean %.1f ps" $level $mean]
}
# Each gate at its best level
set moved 0
for {set k 0} {$k < [llength $gates]} {incr k} {
  lassign [lindex $gates $k] clock_pin macro_pin nets
  set best 0
  set list [lindex $offsets $k]
  for {set level 1} {$level < [llength $list]} {incr level} {
    if {abs([lindex $list $level] - $gate_aim) < abs([lindex $list $best] - $gate_aim)} {
      set best $level
    }
  }
  $clock_pin disconnect
  $clock_pin connect [lindex $nets $best]
  if {$best > 0} {
    incr moved
  }
  set measured {}
  foreach offset $list {
    lappend measured [format %+.1f $offset]
  }
  puts [format "post_cts: %s on %s, %d levels above its leaf (measured %s ps from the mean)" \
    $macro_pin [[lindex $nets $best] getName] $best [join $measured " "]]
}
estimate_parasitics -placement
puts [format "post_cts: moved %d clock gates up the tree, mean %.1f ps" $moved [mean_clock_arrival clk slow]]

# Delay the ring_clk tree to clk's mean insertion. In shift both clocks
# come from one source, and a ring tree 200 ps shorter costs hold buffers
# on every ring-to-core path.
source [file join [file dirname [info script]] eco_moves.tcl]
set ring_port_net [[$block findBTerm ring_clk] getNet]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set ring_delays 0
set clk_mean [mean_clock_arrival clk slow]
set ring_mean [mean_clock_arrival ring_clk slow]
puts [format "post_cts: mean insertion at SS clk %.1f ps, ring_clk %.1f ps" $clk_mean $ring_mean]
set port_box [[$block findBTerm ring_clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set core [$block getCoreArea]
set port_x [expr {min(max($port_x, [$core xMin] + 2000), [$core xMax] - 2000)}]
set port_y [expr {min(max($port_y, [$core yMin] + 2000), [$core yMax] - 2000)}]
# Add buffers one at a time at the head of the chain until the ring tree
# is no earlier than clk's, then keep whichever of the last two counts is
# nearer
set previous_gap [expr {$clk_mean - $ring_mean}]
set last ""
while {$clk_mean > $ring_mean && $ring_delays < 60} {
  set previous_gap [expr {$clk_mean - $ring_mean}]
  set last [add_ring_delay $ring_port_net $delay_master $port_x $port_y $ring_delays]
  incr ring_delays
  estimate_parasitics -placement
  set ring_mean [mean_clock_arrival ring_clk slow]
  puts [format "post_cts: %d ring_clk delay buffers, mean insertion at SS %.1f ps" $ring_delays $ring_mean]
}
if {$last ne "" && $ring_mean - $clk_mean > $previous_gap} {
  remove_ring_delay $ring_port_net $last
  incr ring_delays -1
  estimate_parasitics -placement
  set ring_mean [mean_clock_arrival ring_clk slow]
}
puts [format "post_cts: %d delay buffers ahead of the ring_clk tree, mean insertion at SS now %.1f ps" $ring_delays $ring_mean]
detailed_placement
estimate_parasitics -placement

# Repair setup, then hold with its margin. TRIAL_SKIP_SETUP_REPAIR leaves
# setup alone in a trial run whose RTL is known to miss, where the repair
# runs for hours and changes nothing that lasts.
if {![info exists ::env(TRIAL_SKIP_SETUP_REPAIR)] || !$::env(TRIAL_SKIP_SETUP_REPAIR)} {
  repair_timing_helper -setup
}
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement
