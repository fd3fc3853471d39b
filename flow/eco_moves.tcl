# Repair moves on a placed or routed database

# Two masters that differ in threshold flavour only share one layout
proc same_layout {a b} {
  if {$a eq $b} {
    return 1
  }
  set pa [cell_parts $a]
  set pb [cell_parts $b]
  if {$pa eq {} || $pb eq {}} {
    return 0
  }
  return [expr {[lrange $pa 0 2] eq [lrange $pb 0 2]}]
}

# A signature of each instance and each net, to find what a step changed
proc snapshot {} {
  set insts [dict create]
  foreach inst [$::block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}

# Nets whose pins changed, or that reach a cell that was added, moved or
# resized
proc changed_nets {before} {
  lassign $before insts nets
  set changed [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $insts $name]} {
      set was [dict get $insts $name]
      if {[lrange $was 1 2] eq [lrange $now 1 2] && [same_layout [lindex $was 0] [lindex $now 0]]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $changed $name]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    if {![dict exists $nets $name] || [dict get $nets $name] ne [lsort $pins]} {
      dict set changed $name 1
    }
  }
  return [dict keys $changed]
}

# Legalize the added and resized cells only: every other cell is locked
proc legalize {before} {
  set insts [lindex $before 0]
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict exists $insts $name] && [same_layout [lindex [dict get $insts $name] 0] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

proc report_state {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

# A buffer between each switching port and its cells. Ports that clock,
# ports under case analysis and ports already buffered are left alone.
proc buffer_unbuffered_ports {} {
  set added 0
  set core [$::block getCoreArea]
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$bterm getName]
    if {$name in {clk ring_clk}} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set iterms [$net getITerms]
    if {![llength $iterms]} {
      continue
    }
    if {$input} {
      # Buffered when the port drives one buffer or inverter alone
      if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1} {
        set master [[[lindex $iterms 0] getInst] getMaster]
        if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          continue
        }
      }
    } else {
      # Buffered when the port's net has one driver that drives nothing else
      if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1} {
        set master [[[lindex $iterms 0] getInst] getMaster]
        if {[regexp {^(BUF|INV)} [$master getName]]} {
          continue
        }
      }
    }
    if {[llength [$net getBTerms]] != 1} {
      error "eco: port $name shares its net with another port"
    }
    # Place the buffer at the port, inside the core
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
    set master [[ord::get_db] findMaster [expr {$input ? "BUFx2_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]]
    set buffer [odb::dbInst_create $::block $master "eco_port_buffer_$added"]
    set new_net [odb::dbNet_create $::block "eco_port_net_$added"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {$input} {
      # The port keeps its net, which now drives the buffer alone
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $new_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
    } else {
      # The port moves to a net of its own, driven by the buffer
      $bterm disconnect
      $bterm connect $new_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
    }
    puts "eco: buffered port $name with [$master getName]"
    incr added
  }
  return $added
}

# Make the moves on the database directly. The resizer's repair commands
# stop on a routed database, with a segmentation fault in
# grt::GlobalRouter::addDirtyNet or with RSZ-0074.

# Names of ASAP7 cells: function, drive, flavour
proc cell_parts {master_name} {
  if {![regexp {^(.*x)(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master_name -> stem drive suffix flavour]} {
    return {}
  }
  return [list $stem $drive $suffix $flavour]
}

# The same cell in a faster (or slower) threshold flavour, or "" if none.
# The flavours share one layout apart from the implant, so a swap moves no
# pin and needs no new routing.
proc flavour_swap {master_name faster} {
  set parts [cell_parts $master_name]
  if {$parts eq {}} {
    return ""
  }
  lassign $parts stem drive suffix flavour
  set order {R L SL}
  set index [lsearch $order $flavour]
  set index [expr {$faster ? $index + 1 : $index - 1}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set name "${stem}${drive}${suffix}_ASAP7_75t_[lindex $order $index]"
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# The next stronger drive of the same cell and flavour, or ""
proc stronger_cell {master_name} {
  set parts [cell_parts $master_name]
  if {$parts eq {}} {
    return ""
  }
  lassign $parts stem drive suffix flavour
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set other [cell_parts [$master getName]]
      if {$other eq {}} {
        continue
      }
      lassign $other other_stem other_drive other_suffix other_flavour
      if {$other_stem ne $stem || $other_flavour ne $flavour || $other_drive <= $drive} {
        continue
      }
      if {$best eq "" || $other_drive < $best_drive} {
        set best [$master getName]
        set best_drive $other_drive
      }
    }
  }
  return $best
}

# Cells that the ECO may change: standard cells off the clock network
proc movable_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  set name [$master getName]
  if {[regexp {^(ICG|TAP|FILLER|DECAP|TIE|DLL)} $name]} {
    return 0
  }
  # Cells that drive a clock net belong to the tree
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    return 0
  }
  return 1
}

# Read the parasitics again after threshold swaps, because a swap through
# OpenDB leaves stale parasitics in the session (close-2: hold -17.0 ps in
# the session, +4.0 ps in a new one). The caller may define
# refresh_parasitics for its stage.
proc parasitics_after_swaps {{scope all}} {
  if {[info commands ::refresh_parasitics] ne ""} {
    ::refresh_parasitics $scope
  } else {
    estimate_parasitics -placement
  }
}

proc swap_master {inst name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  $inst swapMaster $master
}

# Setup: every cell on each failing path, its launching flop included, goes
# to the next faster flavour, round by round, until the paths meet the
# margin or nothing faster is left
proc fix_setup {margin rounds} {
  set swapped 0
  for {set round 0} {$round < $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin]
    if {![llength $paths]} {
      break
    }
    set cells [dict create]
    foreach path_end $paths {
      foreach pin [[$path_end path] pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ne "NULL" && $inst ne ""} {
          dict set cells [$inst getName] $inst
        }
      }
    }
    set count 0
    dict for {name inst} $cells {
      if {![movable_cell $inst]} {
        continue
      }
      set faster [flavour_swap [[$inst getMaster] getName] 1]
      if {$faster ne ""} {
        swap_master $inst $faster
        incr count
      }
    }
    puts "eco: setup round $round: [llength $paths] endpoints below $margin ps, $count cells to a faster flavour"
    incr swapped $count
    if {$count} {
      parasitics_after_swaps
    }
    if {!$count} {
      break
    }
  }
  return $swapped
}

# Slew and capacitance: the driver of each net over a limit goes to a
# faster flavour, then to stronger drives, round by round
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Drivers of nets over the slew or capacitance limit to a faster flavour,
# and then to a stronger drive unless only flavours may change
proc fix_electrical {rounds {stronger 1}} {
  set changed 0
  for {set round 0} {$round < $rounds} {incr round} {
    set pins [electrical_violators]
    if {![llength $pins]} {
      break
    }
    set drivers [dict create]
    foreach pin_name $pins {
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [$driver instance]]
        dict set drivers [$inst getName] $inst
      }
    }
    set count 0
    dict for {name inst} $drivers {
      if {![movable_cell $inst]} {
        continue
      }
      set master_name [[$inst getMaster] getName]
      set next [flavour_swap $master_name 1]
      if {$next eq "" && $stronger} {
        set next [stronger_cell $master_name]
      }
      if {$next ne ""} {
        swap_master $inst $next
        incr count
      }
    }
    puts "eco: electrical round $round: [llength $pins] pins over a limit, $count drivers changed"
    incr changed $count
    if {$count} {
      parasitics_after_swaps
    }
    if {!$count} {
      break
    }
  }
  return $changed
}

# A buffer in front of one input pin, at the pin's cell
proc buffer_before {pin_name master_name name} {
  set pin [get_pins $pin_name]
  set inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    puts "eco: $pin_name has no net, left alone"
    return 0
  }
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master_name] $name]
  set new_net [odb::dbNet_create $::block "${name}_net"]
  $iterm disconnect
  $iterm connect $new_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  return 1
}

# Endpoints whose hold or removal slack is under the margin. With a setup
# floor, only those whose setup slack stays above it, so that no buffer
# lands on a path that the setup repair needs.
proc hold_endpoints {margin {setup_floor ""}} {
  set found {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    lappend found [get_full_name [get_property $path_end endpoint]]
  }
  # The setup slack is read only after the search: a setup query frees
  # the path ends of the hold search (the property read then crashes)
  set pins {}
  set skipped 0
  foreach pin_name [lsort -unique $found] {
    if {$setup_floor ne ""} {
      set setup [get_property [get_pins $pin_name] slack_max]
      if {$setup ne "" && $setup < $setup_floor} {
        incr skipped
        continue
      }
    }
    lappend pins $pin_name
  }
  if {$skipped} {
    puts "eco: $skipped hold endpoints left alone, setup slack under $setup_floor ps"
  }
  return $pins
}

# One buffer in front of each pin; odb edits only, so that they can run
# inside the global router's incremental window, which must see the new
# nets created
proc buffer_endpoints {pins} {
  set added 0
  foreach pin_name $pins {
    if {[buffer_before $pin_name BUFx2_ASAP7_75t_R "eco_hold_$::step$::hold_buffers"]} {
      incr ::hold_buffers
      incr added
    }
  }
  return $added
}
set ::hold_buffers 0

# Hold and removal: a buffer in front of each endpoint that misses the
# margin, round by round (no global routes)
proc fix_hold {margin rounds {setup_floor ""}} {
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set pins [hold_endpoints $margin $setup_floor]
    if {![llength $pins]} {
      break
    }
    set count [buffer_endpoints $pins]
    incr added $count
    if {!$count} {
      break
    }
    puts "eco: hold round $round: [llength $pins] endpoints below $margin ps, one buffer before each"
  }
  return $added
}

# Clock arrival at every register and macro clock pin of a clock at the
# slow corner, in ps, as the sign-off constraints measure it
proc sink_arrivals {clock_name} {
  lassign [::clock_arrival::measure $clock_name] name pins means
  set arrivals [dict create]
  dict for {pin corners} $pins {
    if {[dict exists $corners slow]} {
      dict set arrivals $pin [sta::time_sta_ui [dict get $corners slow]]
    }
  }
  if {![dict size $arrivals]} {
    error "no clock arrivals for $clock_name"
  }
  return $arrivals
}

proc spread {arrivals} {
  set values [dict values $arrivals]
  set total [tcl::mathop::+ {*}$values]
  return [list [expr {$total / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Registers below a leaf buffer that the layout ECO changed for useful skew
# (property eco_useful_skew) are left out of the tree balance, so that the
# trim keeps their offset.
proc balanced_arrivals {clock_name} {
  set arrivals [sink_arrivals $clock_name]
  set kept [dict create]
  set skipped 0
  dict for {pin time} $arrivals {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [odb::dbBoolProperty_find [$driver getInst] eco_useful_skew] ne "NULL"} {
      incr skipped
      continue
    }
    dict set kept $pin $time
  }
  if {$skipped && ![info exists ::skew_skipped_reported]} {
    puts "clock trim: $skipped registers below useful-skew leaves left out of the balance"
    set ::skew_skipped_reported 1
  }
  return $kept
}

# Trim a clock tree's skew by buffer flavour, level by level from the root.
# The target is the tree's starting mean, because against a moving mean the
# trim took clk 95 ps earlier in close-1.
proc trim_clock_skew {clock_name threshold {target ""}} {
  set block [ord::get_db_block]
  set swapped 0
  for {set level 0} {$level < 16} {incr level} {
    set arrivals [balanced_arrivals $clock_name]
    lassign [spread $arrivals] mean earliest latest
    if {$level == 0} {
      puts [format "clock trim: %s mean %.1f ps, range %.1f to %.1f ps" $clock_name $mean $earliest $latest]
      if {$target eq ""} {
        set target $mean
      }
    }

    # Sum each buffer's sinks, walking up from every sink
    set sums [dict create]
    set depth [dict create]
    dict for {pin time} $arrivals {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      set net [$iterm getNet]
      set steps {}
      while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set node [$driver getInst]
        lappend steps $node
        set input [$node findITerm A]
        if {$input eq "NULL"} {
          set input [$node findITerm CLK]
        }
        if {$input eq "NULL"} {
          break
        }
        set net [$input getNet]
      }
      set count [llength $steps]
      foreach node $steps {
        set name [$node getName]
        dict lappend sums $name $time
        dict set depth $name $count
        incr count -1
      }
    }

    if {$level + 1 > [tcl::mathfunc::max {*}[dict values $depth]]} {
      break
    }

    # Swap the buffers of this level
    set changed 0
    dict for {name times} $sums {
      if {[dict get $depth $name] != $level + 1} {
        continue
      }
      set inst [$block findInst $name]
      set master_name [[$inst getMaster] getName]
      if {![string match BUF* $master_name]} {
        continue
      }
      set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $target}]
      set next ""
      if {$offset > $threshold} {
        set next [flavour_swap $master_name 1]
      } elseif {$offset < -$threshold} {
        set next [flavour_swap $master_name 0]
      }
      if {$next ne ""} {
        swap_master $inst $next
        incr changed
      }
    }
    incr swapped $changed
    if {$changed} {
      parasitics_after_swaps clock
    }
  }
  set arrivals [balanced_arrivals $clock_name]
  lassign [spread $arrivals] mean earliest latest
  puts [format "clock trim: %s %d buffers swapped, mean %.1f ps, range %.1f to %.1f ps" $clock_name $swapped $mean $earliest $latest]
  return $swapped
}

# Bring a clock tree's mean to a target by the flavour of the buffers that
# every sink shares, one swap at a time. The level trim, which moves a
# level's buffers together, overshot on ring_clk in close-2 (from 73 ps
# late to 57 ps early).
proc balance_clock_mean {clock_name target threshold} {
  set block [ord::get_db_block]
  set arrivals [sink_arrivals $clock_name]
  lassign [spread $arrivals] mean earliest latest
  puts [format "clock balance: %s mean %.1f ps, target %.1f ps" $clock_name $mean $target]
  set sinks [dict size $arrivals]

  # Buffers above every sink, with their distance from the root
  set counts [dict create]
  set depth [dict create]
  dict for {pin time} $arrivals {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    set steps {}
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set node [$driver getInst]
      lappend steps $node
      set input [$node findITerm A]
      if {$input eq "NULL"} {
        set input [$node findITerm CLK]
      }
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    set level [llength $steps]
    foreach node $steps {
      dict incr counts [$node getName]
      dict set depth [$node getName] $level
      incr level -1
    }
  }
  set shared {}
  dict for {name count} $counts {
    if {$count == $sinks} {
      lappend shared [list [dict get $depth $name] $name]
    }
  }
  set swaps 0
  foreach item [lsort -integer -index 0 $shared] {
    set inst [$block findInst [lindex $item 1]]
    while {abs($mean - $target) > $threshold} {
      set master_name [[$inst getMaster] getName]
      if {![string match BUF* $master_name]} {
        break
      }
      set next [flavour_swap $master_name [expr {$mean > $target}]]
      if {$next eq ""} {
        break
      }
      swap_master $inst $next
      parasitics_after_swaps clock
      set offset [expr {$mean - $target}]
      lassign [spread [sink_arrivals $clock_name]] now
      if {abs($now - $target) >= abs($offset)} {
        swap_master $inst $master_name
        parasitics_after_swaps clock
        break
      }
      set mean $now
      incr swaps
    }
  }
  lassign [spread [sink_arrivals $clock_name]] mean earliest latest
  puts [format "clock balance: %s %d swaps, mean %.1f ps, range %.1f to %.1f ps" $clock_name $swaps $mean $earliest $latest]
  return $swaps
}

# Hold by threshold flavour, which moves no pin: the cells of each path
# under the margin go to the next slower flavour where the worst setup
# slack through the cell's output stays above the floor
proc fix_hold_swap {margin floor rounds} {
  set swapped 0
  for {set round 0} {$round < $rounds} {incr round} {
    set names [dict create]
    set ends 0
    foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin] {
      incr ends
      foreach pin [[$path_end path] pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ne "NULL" && $inst ne ""} {
          dict set names [$inst getName] 1
        }
      }
    }
    if {!$ends} {
      break
    }
    # Setup slack is read after the hold search, which it would free, and
    # for every cell before any swap, so that timing updates once a round
    set chosen {}
    foreach name [dict keys $names] {
      set inst [$::block findInst $name]
      if {![movable_cell $inst]} {
        continue
      }
      set slower [flavour_swap [[$inst getMaster] getName] 0]
      if {$slower eq ""} {
        continue
      }
      set worst ""
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set slack [get_property [get_pins "$name/[[$iterm getMTerm] getName]"] slack_max]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
          set worst $slack
        }
      }
      if {$worst eq "" || $worst < $floor} {
        continue
      }
      lappend chosen $inst $slower
    }
    set count 0
    foreach {inst slower} $chosen {
      swap_master $inst $slower
      incr count
    }
    puts "eco: hold swap round $round: $ends endpoints below $margin ps, $count cells to a slower flavour"
    incr swapped $count
    if {$count} {
      parasitics_after_swaps
    }
    if {!$count} {
      break
    }
  }
  return $swapped
}

# Delay buffers at the root of the ring_clk tree, added and taken off at
# the head of the chain
proc add_ring_delay {port_net master x y index} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master "clkdelay_ring_$index"]
  set net [odb::dbNet_create $block "clkdelay_ring_net_$index"]
  $net setSigType CLOCK
  foreach sink [$port_net getITerms] {
    $sink disconnect
    $sink connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc remove_ring_delay {port_net buffer} {
  set net [[$buffer findITerm Y] getNet]
  foreach sink [$net getITerms] {
    if {[$sink getInst] ne $buffer} {
      $sink disconnect
      $sink connect $port_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}
