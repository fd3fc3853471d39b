# Layout ECO on the detailed route's database, ahead of the swap-only trim
#
# 1. Clock branches across a macro. A clk branch buffer whose leaf buffers
#    stand on the far side of a macro drives a net that is routed over or
#    round it, and every register below it is clocked late. Such a buffer
#    moves to its far loads, and a far load of a buffer that stays moves to
#    a sibling buffer (same parent net) on its own side.
# 2. Slew. A net whose loads see more than the bound at either corner gets
#    a copy of its buffer beside its farther half of loads, fed from the
#    buffer's own input, so that no stage is added.
# 3. Setup. On each path below the margin, the launching flop and each
#    other driver whose output slew is over its bound get the next stronger
#    drive of the same cell and flavour.
# 4. Long stages. A weak logic cell with a long wire on a failing path gets
#    a buffer beside it for its far loads.
# 5. Useful skew. Leaf buffers of the failing paths' registers take the
#    drive and flavour that give their registers the best setup slack
#    within a hold floor.
#
# Each path search is read to its end before the next search, arrivals or
# a change to the netlist, since those free or move its path ends (run
# release-1.2.3: reading pin arrivals inside the long-stage search stopped
# the timer in its edge table). The extraction is read again after the
# long stages, for the new buffers' nets, and rule 3's swaps go in last, so
# that no timing is read after them.
#
# The global router routes the changed nets again in its incremental mode,
# and the flow's detailed route step then routes every net from the guides.

source $::env(SCRIPTS_DIR)/load.tcl

set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
puts "eco_layout: $eco_in -> $eco_out"

# Wire delay from a clk branch buffer to its latest load above which the
# branch is treated, in ps at SS
set branch_wire_ps 30.0
# Slew bound for the split, in ps, against the library's 320 ps
set split_slew_ps 300.0
# Setup margin, and the output slews above which a launching flop and any
# other driver on a path below it are made stronger, in ps. Up to 10 paths
# to each endpoint are read, since the worst path alone hides the next
# launching flop (run release-1.2.1: with product_carry[4] made stronger,
# the same endpoints missed by 29.6 ps from product_carry[5], an SDFHx1 at
# 118.7 ps of output slew).
set setup_margin 30.0
set launch_slew_ps 60.0
set drive_slew_ps 80.0

sta::set_recovery_removal_checks_enabled 1
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $eco_in
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] eco_moves.tcl]

# Parasitics of the routed nets at both corners, over placement estimates
# for the nets that change
estimate_parasitics -placement
set spef $::env(RESULTS_DIR)/eco_layout.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
est::set_parasitics_src placement
report_state "layout before"
# The global router follows the edits from here (incremental mode)
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set before [snapshot]
set free {}

# Macro outlines, and whether both L-shaped routes between two points
# cross one (the same test as the clock-tree hook's)
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::macro_boxes [$inst getBBox]
  }
}
proc segment_blocked {x0 y0 x1 y1} {
  foreach box $::macro_boxes {
    if {min($x0, $x1) < [$box xMax] && max($x0, $x1) > [$box xMin]
        && min($y0, $y1) < [$box yMax] && max($y0, $y1) > [$box yMin]} {
      return 1
    }
  }
  return 0
}
proc macro_between {x0 y0 x1 y1} {
  set first [expr {[segment_blocked $x0 $y0 $x1 $y0] || [segment_blocked $x1 $y0 $x1 $y1]}]
  set second [expr {[segment_blocked $x0 $y0 $x0 $y1] || [segment_blocked $x0 $y1 $x1 $y1]}]
  return [expr {$first && $second}]
}

proc clk_arrival_ps {pin_name corner} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    error "eco_layout: no pin $pin_name"
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

# A new buffer and its output net, under the first name of the form
# <prefix>_<n> that the database does not hold yet: the step runs once a
# round, and a later round reads the cells that the earlier rounds added
proc new_buffer {master prefix} {
  for {set index 0} {1} {incr index} {
    set name "${prefix}_$index"
    if {[$::block findInst $name] eq "NULL" && [$::block findNet "${name}_net"] eq "NULL"} {
      break
    }
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "eco_layout: could not create $name ([$master getName])"
  }
  set net [odb::dbNet_create $::block "${name}_net"]
  if {$net eq "NULL"} {
    error "eco_layout: could not create net ${name}_net"
  }
  return [list $inst $net $name]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc load_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# 1. Clock branches: clk buffers above the leaves
set branches {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name] || [string match clkbuf_leaf_* $name]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || ![string match *_clk [$net getName]] || [string match *_ring_clk [$net getName]]} {
    continue
  }
  set start [clk_arrival_ps "$name/Y" slow]
  if {$start eq ""} {
    continue
  }
  lassign [$output getAvgXY] ok x0 y0
  set worst 0.0
  set far {}
  set loads [load_iterms $net]
  foreach load $loads {
    set time [clk_arrival_ps [iterm_name $load] slow]
    if {$time ne "" && $time - $start > $worst} {
      set worst [expr {$time - $start}]
    }
    lassign [$load getAvgXY] ok x1 y1
    if {[macro_between $x0 $y0 $x1 $y1]} {
      lappend far $load
    }
  }
  if {$worst > $branch_wire_ps && [llength $far]} {
    lappend branches [list $inst $far [llength $loads] $worst]
  }
}
set moved_buffers 0
foreach branch $branches {
  lassign $branch inst far count worst
  if {2 * [llength $far] < $count} {
    continue
  }
  set sx 0
  set sy 0
  foreach load $far {
    lassign [$load getAvgXY] ok x y
    incr sx $x
    incr sy $y
  }
  set x [expr {$sx / [llength $far]}]
  set y [expr {$sy / [llength $far]}]
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $x $y
  lappend free $inst
  puts [format "eco_layout: clock branch %s (%d of %d loads across a macro, %.1f ps of wire) moved from (%.1f, %.1f) to (%.1f, %.1f)" \
    [$inst getName] [llength $far] $count $worst [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  incr moved_buffers
}
# Far loads of the branches that stayed go to the nearest sibling on their side
set moved_loads 0
foreach branch $branches {
  lassign $branch inst far count worst
  set output [$inst findITerm Y]
  set input [$inst findITerm A]
  set parent [$input getNet]
  lassign [$output getAvgXY] ok x0 y0
  foreach load $far {
    lassign [$load getAvgXY] ok x1 y1
    if {![macro_between $x0 $y0 $x1 $y1]} {
      continue
    }
    set best ""
    set best_distance 0
    foreach sibling [load_iterms $parent] {
      set other [$sibling getInst]
      if {$other eq $inst || ![string match clkbuf_* [$other getName]]} {
        continue
      }
      set other_output [$other findITerm Y]
      lassign [$other getLocation] x2 y2
      if {[macro_between $x2 $y2 $x1 $y1]} {
        continue
      }
      set distance [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $other_output
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts "eco_layout: no sibling of [$inst getName] on the side of [iterm_name $load]"
      continue
    }
    puts [format "eco_layout: clock load %s from %s to %s, %.1f um away" [iterm_name $load] \
      [$inst getName] [[$best getInst] getName] [expr {$best_distance / 1000.0}]]
    $load disconnect
    $load connect [$best getNet]
    incr moved_loads
  }
}
puts "eco_layout: $moved_buffers clock branch buffers moved, $moved_loads clock loads moved to a sibling"

# 2. Slew: split each net over the bound behind a copy of its buffer
set_max_transition $split_slew_ps [current_design]
set split_nets 0
set nets [dict create]
foreach pin_name [electrical_violators] {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    dict set nets [$net getName] $net
  }
}
set_max_transition 320 [current_design]
dict for {net_name net} $nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts "eco_layout: $net_name has no cell driver, left alone"
    continue
  }
  set buffer [$driver getInst]
  set master [$buffer getMaster]
  if {![string match BUF* [$master getName]] || ![movable_cell $buffer]} {
    puts "eco_layout: $net_name is driven by [$buffer getName] ([$master getName]), not a buffer, left alone"
    continue
  }
  lassign [$driver getAvgXY] ok x0 y0
  set loads {}
  foreach load [load_iterms $net] {
    lassign [$load getAvgXY] ok x1 y1
    lappend loads [list $load [expr {abs($x1 - $x0) + abs($y1 - $y0)}] $x1 $y1]
  }
  set loads [lsort -integer -index 1 $loads]
  set far [lrange $loads [expr {[llength $loads] / 2}] end]
  if {[llength $far] < 2} {
    puts "eco_layout: $net_name has [llength $loads] loads, left alone"
    continue
  }
  set sx 0
  set sy 0
  foreach row $far {
    incr sx [lindex $row 2]
    incr sy [lindex $row 3]
  }
  lassign [new_buffer $master eco_split] copy new_net name
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm Y] connect $new_net
  foreach row $far {
    set load [lindex $row 0]
    $load disconnect
    $load connect $new_net
  }
  $copy setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
  $copy setPlacementStatus PLACED
  puts [format "eco_layout: %s split, %d of %d loads to %s (%s) at (%.1f, %.1f)" $net_name [llength $far] [llength $loads] \
    $name [$master getName] [expr {$sx / [llength $far] / 1000.0}] [expr {$sy / [llength $far] / 1000.0}]]
  incr split_nets
}
puts "eco_layout: $split_nets nets split for slew"

# 3. Setup: stronger launching flops and slow drivers on failing paths
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
est::set_parasitics_src placement
set resized [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 10 -unique_paths_to_endpoint -slack_max $setup_margin]
puts "eco_layout: [llength $paths] paths below $setup_margin ps"
foreach path_end $paths {
  foreach pin [[$path_end path] pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || $inst eq "" || [sta::pin_direction $pin] ne "output"} {
      continue
    }
    set slew [get_property $pin slew_max]
    # A path's pins run from its endpoint back, and a flop's output on it
    # is its launch
    set is_launch [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
    if {$slew <= ($is_launch ? $launch_slew_ps : $drive_slew_ps)} {
      continue
    }
    if {[dict exists $resized [$inst getName]] || ![movable_cell $inst]} {
      continue
    }
    set next [stronger_cell [[$inst getMaster] getName]]
    if {$next eq ""} {
      continue
    }
    puts [format "eco_layout: %s %s -> %s (output slew %.1f ps, endpoint slack %.1f ps)" [$inst getName] \
      [[$inst getMaster] getName] $next $slew [sta::time_sta_ui [$path_end slack]]]
    dict set resized [$inst getName] $next
  }
}
puts "eco_layout: [dict size $resized] cells to be given a stronger drive, after the useful-skew trials"

# 4. Long stages. On each path below the setup margin, a stage whose wire
#    from a logic cell to the path's next pin takes more than the bound at
#    the slow corner while the cell's output slew is over its bound (the
#    cell could not be made stronger, or is still too weak) gets a buffer
#    beside the cell for the loads at the far end of the wire.
set stage_wire_bound 15.0
set stage_slew_ps 60.0
set far_wire_ps 5.0
# Latest arrival at a load pin less that at its driver, rise or fall
proc stage_wire_ps {driver_pin load_pin} {
  set wire 0.0
  foreach edge {rise fall} {
    set wire [expr {max($wire, [get_property $load_pin arrival_max_$edge] - [get_property $driver_pin arrival_max_$edge])}]
  }
  return $wire
}
set buffered 0
set done_nets [dict create]
# The stages are read first and changed after, since a change to the
# netlist frees the path ends of the search; and the pins of the paths are
# read before any arrival is, since reading arrivals while the path ends
# were read stopped the timer (run release-1.2.3, tries 2 to 6)
set candidates {}
set seen [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 10 -unique_paths_to_endpoint -slack_max $setup_margin] {
  # A path's pins run from its endpoint back to its startpoint
  set pins [[$path_end path] pins]
  for {set i 0} {$i + 1 < [llength $pins]} {incr i} {
    set next [lindex $pins $i]
    set pin [lindex $pins [expr {$i + 1}]]
    if {[$pin is_top_level_port] || [$next is_top_level_port]
        || [sta::pin_direction $pin] ne "output" || [sta::pin_direction $next] ne "input"} {
      continue
    }
    set key "[get_full_name $pin] [get_full_name $next]"
    if {![dict exists $seen $key]} {
      dict set seen $key 1
      lappend candidates [list [get_full_name $pin] [get_full_name $next]]
    }
  }
}
set stages {}
foreach candidate $candidates {
  lassign $candidate pin_name next_name
  set pin [get_pins $pin_name]
  set next [get_pins $next_name]
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL" || $inst eq "" || ![movable_cell $inst] || [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set driver [$inst findITerm [get_property $pin lib_pin_name]]
  set net [$driver getNet]
  if {$net eq "NULL" || [dict exists $done_nets [$net getName]]} {
    continue
  }
  set wire [stage_wire_ps $pin $next]
  set slew [get_property $pin slew_max]
  if {$wire <= $stage_wire_bound || $slew <= $stage_slew_ps} {
    continue
  }
  set far {}
  foreach load [load_iterms $net] {
    set load_pin [get_pins -quiet [iterm_name $load]]
    if {$load_pin eq ""} {
      continue
    }
    if {[stage_wire_ps $pin $load_pin] > $far_wire_ps} {
      lappend far [list [[$load getInst] getName] [[$load getMTerm] getName]]
    }
  }
  if {![llength $far]} {
    continue
  }
  dict set done_nets [$net getName] 1
  lappend stages [list [$net getName] [$inst getName] $far $slew $wire $next_name]
}
foreach stage $stages {
  lassign $stage net_name inst_name far slew wire next_name
  set net [$block findNet $net_name]
  set inst [$block findInst $inst_name]
  set flavour [lindex [cell_parts [[$inst getMaster] getName]] 3]
  if {$flavour eq ""} {
    set flavour SL
  }
  set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$flavour]
  lassign [new_buffer $master eco_stage] buffer new_net name
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  foreach item $far {
    lassign $item load_inst load_mterm
    set load [[$block findInst $load_inst] findITerm $load_mterm]
    if {$load eq "NULL"} {
      error "eco_layout: no pin $load_inst/$load_mterm"
    }
    $load disconnect
    $load connect $new_net
  }
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "eco_layout: %s (%s, output slew %.1f ps, %.1f ps of wire to %s) drives %d of %d loads through %s (%s)" \
    $net_name [[$inst getMaster] getName] $slew $wire $next_name [llength $far] \
    [expr {[llength [load_iterms $net]] + [llength $far] - 1}] $name [$master getName]]
  incr buffered
}
puts "eco_layout: $buffered long stages buffered"

# The new buffers' nets get placement estimates, every other net its
# extraction again, before the useful-skew trials time the design
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
est::set_parasitics_src placement

# 5. Useful skew at leaf buffers. For each leaf buffer of clk that clocks
#    the launching or capturing register of a path below the skew margin,
#    the drives and flavours below are tried; the one that gives the best
#    worst setup slack into and out of its registers is kept, as long as
#    hold into and out of them stays above the floor at both corners (the
#    trim repairs hold to its own margin by flavour) and the leaf's output
#    slew stays under the bound. Leaves whose registers reach a port are
#    left alone, since the port-skew limit holds those registers together.
#    A changed leaf is marked (property eco_useful_skew), and the trim leaves
#    its registers out of the tree balance.
set skew_margin 15.0
set skew_hold_floor 6.0
set skew_slew_ps 45.0
set skew_gain_ps 2.0
set leaf_masters {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12_ASAP7_75t_L
  BUFx12_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R}

proc leaf_sinks {leaf} {
  set cells {}
  foreach iterm [load_iterms [[$leaf findITerm Y] getNet]] {
    lappend cells [get_cells -quiet [[$iterm getInst] getName]]
  }
  return $cells
}
proc leaf_reaches_port {leaf} {
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  foreach cell [leaf_sinks $leaf] {
    set pins [get_pins -of_objects $cell -filter "direction==input"]
    if {[llength [find_timing_paths -from $inputs -to $pins -slack_max 1e6]]
        || [llength [find_timing_paths -from $cell -to $outputs -slack_max 1e6]]} {
      return 1
    }
  }
  return 0
}
# Worst setup slack into and out of a leaf's registers at the slow corner,
# worst hold slack into and out of them at both corners, and its slew
# (Each search frees the path ends of the one before, so each result is
# read before the next search.)
proc worst_path_slack {args} {
  set worst 1e9
  foreach path_end [find_timing_paths {*}$args -slack_max 1e6] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}
proc leaf_figures {leaf} {
  set setup 1e9
  set hold 1e9
  foreach cell [leaf_sinks $leaf] {
    set pins [get_pins -of_objects $cell -filter "direction==input"]
    set setup [expr {min($setup, [worst_path_slack -corner slow -path_delay max -to $pins])}]
    set setup [expr {min($setup, [worst_path_slack -corner slow -path_delay max -from $cell])}]
    foreach corner {slow fast} {
      set hold [expr {min($hold, [worst_path_slack -corner $corner -path_delay min -to $pins])}]
      set hold [expr {min($hold, [worst_path_slack -corner $corner -path_delay min -from $cell])}]
    }
  }
  set slew [get_property [get_pins [$leaf getName]/Y] slew_max]
  return [list $setup $hold $slew]
}

set leaves [dict create]
puts "eco_layout: useful skew: reading paths below $skew_margin ps"
flush stdout
foreach path_end [find_timing_paths -corner slow -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $skew_margin] {
  foreach point [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
    if {[$point is_top_level_port]} {
      continue
    }
    set cell [$point instance]
    if {$cell eq "NULL" || $cell eq ""} {
      continue
    }
    set clock_pin [[sta::sta_to_db_inst $cell] findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_leaf_*_clk [[$driver getInst] getName]]} {
      continue
    }
    set leaf [$driver getInst]
    set slack [get_property $path_end slack]
    if {![dict exists $leaves [$leaf getName]] || $slack < [dict get $leaves [$leaf getName]]} {
      dict set leaves [$leaf getName] $slack
    }
  }
}
set skewed 0
set order {}
dict for {leaf_name slack} $leaves {
  lappend order [list $leaf_name $slack]
}
foreach item [lsort -real -index 1 $order] {
  lassign $item leaf_name slack
  puts [format "eco_layout: useful skew: trying %s (path slack %.1f ps)" $leaf_name $slack]
  flush stdout
  set leaf [$block findInst $leaf_name]
  if {[leaf_reaches_port $leaf]} {
    puts "eco_layout: useful skew: $leaf_name clocks a port register, left alone"
    continue
  }
  set original [[$leaf getMaster] getName]
  lassign [leaf_figures $leaf] setup hold slew
  set best $original
  set best_setup $setup
  set best_hold $hold
  set hold_floor [expr {min($skew_hold_floor, $hold)}]
  foreach name $leaf_masters {
    if {$name eq $original || [[ord::get_db] findMaster $name] eq "NULL"} {
      continue
    }
    swap_master $leaf $name
    lassign [leaf_figures $leaf] try_setup try_hold try_slew
    if {$try_hold >= $hold_floor && $try_slew <= $skew_slew_ps && $try_setup > $best_setup} {
      set best $name
      set best_setup $try_setup
      set best_hold $try_hold
    }
  }
  if {$best ne $original && $best_setup >= $setup + $skew_gain_ps} {
    swap_master $leaf $best
    odb::dbBoolProperty_create $leaf eco_useful_skew 1
    puts [format "eco_layout: useful skew: %s %s -> %s (worst setup at its registers %.1f -> %.1f ps, hold %.1f -> %.1f ps)" \
      $leaf_name $original $best $setup $best_setup $hold $best_hold]
    incr skewed
  } else {
    swap_master $leaf $original
  }
}
puts "eco_layout: [dict size $leaves] leaf buffers tried for useful skew, $skewed changed"

# The stronger drives of rule 3 go in last, so that the useful-skew trials
# time the design as the route left it, and no timing is read after them.
dict for {name next} $resized {
  swap_master [$block findInst $name] $next
}
puts "eco_layout: [dict size $resized] cells given a stronger drive"


# Legalize the moved, added and resized cells, every other cell locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $free $inst] >= 0} {
    continue
  }
  set was [lindex $before 0]
  if {[dict exists $was $name] && [lindex [dict get $was $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
foreach inst $free {
  lassign [$inst getLocation] x y
  puts [format "eco_layout: %s placed at (%.1f, %.1f)" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
set changed [changed_nets $before]
puts "eco_layout: [llength $changed] nets changed"

# Global routes of the changed nets again, then every signal wire taken
# off, so that the flow's own detailed route step routes the design from
# the guides. Detailed routing with the other wires in place grew past the
# machine's memory within its first iteration (44 GB, ended by the kernel).
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_layout_congestion.rpt
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco_layout: wires of $unrouted nets taken off, guides kept"
write_db $eco_out
puts "eco_layout: wrote $eco_out"
