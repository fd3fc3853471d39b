# Repair after the clock tree

source [file join [file dirname [info script]] leaf_tree.tcl]

# Hang each detached clock gate on the nearest leaf buffer of its clock's
# register tree
set block [ord::get_db_block]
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
    if {$net eq "NULL" || ![leaf_of_clock [$net getName] $clock_net]} {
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
# Leaf buffers by tree: the leaf net's name without its number
set leaf_outputs [dict create]
foreach leaf $leaves {
  set output [$leaf findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set tree [leaf_tree [$net getName]]
  if {$tree eq ""} {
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

# Move each SRAM access gate up the tree until its SRAM clock pin is no
# later than the registers' mean arrival at the slow corner. A gate on a leaf
# puts the SRAM clock a gate delay after the registers, which costs hold
# buffers on every SRAM input and setup on every SRAM output.
proc clock_arrival_ps {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    error "post_cts: no pin $pin_name"
  }
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  return [sta::time_sta_ui [dict get $times clk slow]]
}
set mean [mean_clock_arrival clk slow]
set moved 0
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
  set gate_delay [expr {[clock_arrival_ps $macro_pin] - [clock_arrival_ps "[$inst getName]/CLK"]}]
  set net [$clock_pin getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    if {[clock_arrival_ps $driver_name] + $gate_delay <= $mean + 10.0} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  if {$net ne [$clock_pin getNet]} {
    $clock_pin disconnect
    $clock_pin connect $net
    incr moved
  }
}
puts "post_cts: moved $moved clock gates up the tree"
estimate_parasitics -placement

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
